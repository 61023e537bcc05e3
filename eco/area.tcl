# Shared tie cells

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $eco_dir tie_rule.tcl]
set release_dir [file normalize $::env(RELEASE_DIR)]
load_eco $release_dir/final.odb
set block [ord::get_db_block]
puts "eco: start from $release_dir/final.odb"

# Count the ties and their loads
proc count_ties {label} {
  set counts [dict create sg13g2_tiehi {0 0} sg13g2_tielo {0 0}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $counts $master]} {
      continue
    }
    lassign [dict get $counts $master] ties loads
    set net [[$inst findITerm [tie_output $master]] getNet]
    dict set counts $master [list [incr ties] [expr {$loads + [llength [$net getITerms]] - 1}]]
  }
  dict for {master count} $counts {
    puts "eco: $label: [lindex $count 0] $master with [lindex $count 1] loads"
  }
}

proc tie_output {master} {
  return [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
}
count_ties "at the start"

# Note the released cells and routes
set released [snapshot]
set places [pin_places]
global_route -start_incremental

# List every tie load with the places of both pins
#
# A tie that drives a port stays as released, because the port's net is frozen. So does a tie on an SRAM's BIST clock,
# since sign-off counts it into that macro's clock tree, unless its pin lies beyond the distance bound: then the tie
# moves next to the pin, as a tie that no other tie can replace does.
set reach [expr {round($tie_reach_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set loads_file $build_dir/tie_loads.tsv
set handle [open $loads_file w]
set port_ties 0
set clock_ties 0
set clock_moves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  set output [$inst findITerm [tie_output $master]]
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} {
    incr port_ties
    continue
  }
  set clocks [lmap term [$net getITerms] {
    expr {[[[$term getInst] getMaster] isBlock] && [string match *_CLK [[$term getMTerm] getName]] ? 1 : [continue]}
  }]
  lassign [$output getAvgXY] found x y
  if {[llength $clocks] > 0} {
    incr clock_ties
    foreach term [$net getITerms] {
      if {$term eq $output} {
        continue
      }
      lassign [$term getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
        lappend clock_moves [list [$inst getName] $master "[[$term getInst] getName]/[[$term getMTerm] getName]" \
          $load_x $load_y]
      }
    }
    continue
  }
  foreach term [$net getITerms] {
    if {$term eq $output} {
      continue
    }
    lassign [$term getAvgXY] found load_x load_y
    puts $handle [join [list [$inst getName] $master $x $y [$net getName] \
      "[[$term getInst] getName]/[[$term getMTerm] getName]" $load_x $load_y] "\t"]
  }
}
close $handle
puts "eco: $port_ties ties drive ports and $clock_ties ties drive SRAM clock pins, and they stay as released"

# Group the loads by the sharing rule
set groups_file $build_dir/tie_groups.tsv
set moves_file $build_dir/tie_moves.tsv
exec python3 [file join $eco_dir tie_groups.py] $loads_file $groups_file $moves_file $reach $tie_fanout \
  >@ stdout 2>@ stderr

# Connect each group's loads to its kept tie
set handle [open $groups_file]
set moved 0
set emptied {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  set kept [$block findInst [lindex $fields 0]]
  set net [[$kept findITerm [tie_output [lindex $fields 1]]] getNet]
  foreach pin [lrange $fields 2 end] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set old [$term getNet]
    if {$old eq $net} {
      continue
    }
    $term disconnect
    $term connect $net
    lappend emptied $old
    incr moved
  }
}
close $handle
puts "eco: $moved loads moved to a shared tie"

# Remove the ties that hold no load now
set removed 0
foreach net [lsort -unique $emptied] {
  set terms [$net getITerms]
  if {[llength $terms] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inst [[lindex $terms 0] getInst]
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    error "eco: net [$net getName] is left with [[$inst getMaster] getName] alone"
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: $removed ties removed"
count_ties "after sharing"

# Move each tie whose load no tie with room reaches within the bound next to that load
#
# The tie is put on the load pin and legalized with every other cell locked, so it takes the nearest free site and
# no other cell moves. A tie that lands beyond the bound stops the stage.
set moves {}
set handle [open $moves_file]
while {[gets $handle line] >= 0} {
  lappend moves [split $line "\t"]
}
close $handle
set moves [concat $moves $clock_moves]
set move_ties [lsort -unique [lmap move $moves {lindex $move 0}]]
puts "eco: [llength $moves] loads that no tie with room reaches within the bound, on [llength $move_ties] ties to move\
  ([llength $clock_moves] on SRAM clock pins)"
if {[llength $moves] > 0} {
  remove_fillers
  foreach move $moves {
    lassign $move name master pin x y
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $move_ties} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach move $moves {
    lassign $move name master pin x y
    set inst [$block findInst $name]
    lassign [[$inst findITerm [tie_output $master]] getAvgXY] found tie_x tie_y
    set gap [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    puts "eco: $name moved to [expr {$gap / 1000.0}] um from $pin"
    if {$gap > $reach} {
      error "eco: $name lands [expr {$gap / 1000.0}] um from $pin, beyond the bound"
    }
  }
}
set cells [record_changes tie $released]

# Route the changed nets
#
# The other kept ties stay where they were released, and no other cell moves.
check_placement -verbose
route_changed $places
set cells [record_changes antenna $cells]

# Extract the new routes and report what sign-off will judge
write_db $build_dir/2_route.odb
read_extracted 2_route
report_misses "after sharing"
foreach corner {slow fast} {
  file copy -force $build_dir/2_route_$corner.spef $build_dir/9_repair_$corner.spef
}

# Fill the freed sites with plain fill cells only
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_changes changes_area.tsv
save_stage 9_repair.odb
