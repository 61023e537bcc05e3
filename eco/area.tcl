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
# since sign-off counts it into that macro's clock tree, which stays as released too.
set loads_file $build_dir/tie_loads.tsv
set handle [open $loads_file w]
set port_ties 0
set clock_ties 0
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
  if {[llength $clocks] > 0} {
    incr clock_ties
    continue
  }
  lassign [$output getAvgXY] found x y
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
set reach [expr {round($tie_reach_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set groups_file $build_dir/tie_groups.tsv
exec python3 [file join $eco_dir tie_groups.py] $loads_file $groups_file $reach $tie_fanout >@ stdout 2>@ stderr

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
set cells [record_changes tie $released]

# Route the changed nets
#
# The kept ties stay where they were released, so no cell is legalized and the other cells keep their places.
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
