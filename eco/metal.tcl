# Metal-only change: routing of the patched nets

source [file join [file dirname [file normalize [info script]]] common.tcl]
set release_dir [file normalize $::env(RELEASE_DIR)]

# List the connection changes of the netlist patch against the spare base
set edits_file $build_dir/patch_edits.tsv
exec openroad -python -no_init -no_splash -exit [file join $eco_dir metal_edits.py] $release_dir/final.odb \
  $build_dir/1_patch.odb $edits_file >@ stdout 2>@ stderr

load_eco $release_dir/final.odb
set block [ord::get_db_block]
puts "eco: metal change: start from $release_dir/final.odb"
set base [snapshot]
set places [pin_places]
global_route -start_incremental

# Apply the changes inside the router's incremental mode
#
# The database refuses to connect a pin of a dont_touch cell or net, so the spares and their tie nets are released
# for the edits and marked again after them.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}
set created 0
set handle [open $edits_file]
set edits [split [string trim [read $handle]] "\n"]
close $handle
foreach edit $edits {
  lassign [split $edit "\t"] inst_name pin_name before after
  set term [[$block findInst $inst_name] findITerm $pin_name]
  if {$before ne "-"} {
    $term disconnect
  }
  if {$after ne "-"} {
    set net [$block findNet $after]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $after]
      incr created
    }
    $term connect $net
  }
}
puts "eco: [llength $edits] pins reconnected, $created nets created"

# Remove the nets that the change left with a driver alone
#
# A tie whose every load the change took keeps its place with its output open.
set emptied {}
set touched [lsort -unique [lmap edit $edits {
  set before [lindex [split $edit "\t"] 2]
  expr {$before eq "-" ? [continue] : $before}
}]]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]} {
    lappend emptied [$net getName]
  } elseif {[llength $terms] == 0} {
    lappend emptied [$net getName]
  }
}
foreach name $emptied {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $emptied] nets left without a load removed"
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Connect the nearest unused spare diode to a net that breaks the antenna rule
#
# The change may add no cell, so a violation takes a spare group's diode instead of a new one.
proc spare_diode_for {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set best ""
  set best_gap Inf
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    lassign [$term getAvgXY] found x y
    foreach inst [$block getInsts] {
      if {![string match spare_g*_diode_* [$inst getName]]} {
        continue
      }
      set pin [$inst findITerm A]
      if {[$pin getNet] ne "NULL"} {
        continue
      }
      lassign [$pin getAvgXY] found diode_x diode_y
      set gap [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best $pin
      }
    }
  }
  if {$best eq ""} {
    error "eco: no spare diode is left for $net_name"
  }
  $best connect $net
  puts [format "eco: %s takes %s, %.1f um from a load" $net_name [[$best getInst] getName] \
    [expr {$best_gap / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Route the changed nets, then mend antennas with spare diodes, up to three times
proc route_patch {before} {
  global build_dir
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name pins} [pin_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/metal_drc.rpt -verbose 1
}
route_patch $places
for {set round 1} {[check_antennas -report_file $build_dir/reports/antenna_$round.rpt] > 0} {incr round} {
  if {$round > 3} {
    error "eco: antenna violations remain after three rounds"
  }
  set handle [open $build_dir/reports/antenna_$round.rpt]
  set nets {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $handle
  if {[llength $nets] == 0} {
    error "eco: the antenna report names no net"
  }
  set before [pin_places]
  global_route -start_incremental
  foreach name [lsort -unique $nets] {
    spare_diode_for $name
  }
  route_patch $before
}

# Check that no cell was added, removed, resized or moved
set after [snapshot]
if {$after ne $base} {
  record_changes metal $base
  error "eco: the change touched cells"
}
puts "eco: every cell of the spare base stays as it was"

# Extract the new routes and report what sign-off will judge
write_db $build_dir/2_route.odb
read_extracted 2_route
report_misses "metal change"
foreach corner {slow fast typ} {
  file copy -force $build_dir/2_route_$corner.spef $build_dir/9_repair_$corner.spef
}
write_changes changes_metal.tsv
save_stage 9_repair.odb
