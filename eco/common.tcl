# Procedures shared by the ECO stages

source [file join [file dirname [file normalize [info script]]] load.tcl]
file mkdir $build_dir/reports

# Take the repair procedures of the frozen flow
#
# Only the proc commands of flow/repair.tcl are evaluated, so that the ECO routes, counts and buffers exactly as the
# frozen repair did without running that stage.
proc source_procs {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
    }
    set command ""
  }
}
source_procs [file join $flow_dir repair.tcl]
source [file join $flow_dir diodes.tcl]
set ::split_count 0

# Extract with the updated rules and read the parasitics
proc read_extracted {stage} {
  global build_dir eco_dir
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -no_splash -exit -threads 1 [file join $eco_dir extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner slow $build_dir/${stage}_slow.spef
  read_spef -corner fast $build_dir/${stage}_fast.spef
}

# Note the master and place of every cell, fill left out
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Record what a step changed, with the reason for it
#
# Each line holds the reason, the kind of change, the instance and its master before and after.
set ::changes {}
proc record_changes {reason before} {
  set after [snapshot]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend ::changes [list $reason added $name - [lindex $cell 0]]
      dict incr counts added
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      lappend ::changes [list $reason resized $name [lindex $old 0] [lindex $cell 0]]
      dict incr counts resized
    } elseif {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      lappend ::changes [list $reason moved $name [lindex $old 0] [lindex $cell 0]]
      dict incr counts moved
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend ::changes [list $reason removed $name [lindex $cell 0] -]
      dict incr counts removed
    }
  }
  puts "eco: $reason: [join [lmap {kind count} $counts {list $count $kind}] {, }]"
  return $after
}

proc write_changes {file} {
  global build_dir
  set handle [open $build_dir/$file w]
  foreach change $::changes {
    puts $handle [join $change "\t"]
  }
  close $handle
  puts "eco: [llength $::changes] changes written to $build_dir/$file"
}

# Legalize the new and resized cells, keeping the others in place where they can stay
#
# Cells that the step left alone are locked, so that only new and resized cells move. Where one finds no room that
# way, the placement runs again with every cell free.
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco: legalization with locked neighbours failed ($message), placing with every cell free"
    detailed_placement
  }
  check_placement -verbose
}
