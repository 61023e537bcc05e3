# Spare-cell base

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $eco_dir tie_rule.tcl]
set release_dir [file normalize $::env(RELEASE_DIR)]
load_eco $release_dir/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "eco: spare cells: start from $release_dir/final.odb"

# Check the mix against the kit update
source [file join $eco_dir spare_mix.tcl]
foreach {kind master count} $spare_mix {
  if {[lsearch -exact $banned_cells $master] >= 0} {
    error "eco: spare master $master is banned by the kit update"
  }
}

# Note the released cells and routes
set released [snapshot]
set places [pin_places]

# List the placed logic cells
set cells_file $build_dir/spare_cells.tsv
set handle [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [regexp {^sg13g2_(tiehi|tielo|antennanp)$} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set module [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "-"}]
  puts $handle [join [list $name $module [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] "\t"]
}
close $handle

# Place the groups by the logic's density, denser over control logic, then add groups where cells are out of reach
set groups_file $build_dir/spare_groups.tsv
exec python3 [file join $eco_dir spare_groups.py] $cells_file $groups_file $group_count \
  [join $control_modules ,] $control_weight $group_reach_um >@ stdout 2>@ stderr

# Pack each group into the free row sites round its centre, ties spread among its cells
#
# eco/spare_place.py takes the cells one at a time, nearest first, into sites that no cell takes and that lie clear of
# other nets' routed Metal1 and Via1, so that no spare pin sits on another net's wiring and the router need not move
# that net. Where the rows round the centre are nearly full, the free sites are small gaps and a group would spread
# over 80 um, which puts pins beyond a tie's 50 um. The group then moves to the first point on a ring of trial points
# up to 100 um away where its cells stay within group_spread_um of the point, or to the most compact one.
set order {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend order $kind:$master:$index
  }
}
set step [expr {int(ceil([llength $order] / double($spare_ties)))}]
set placed_order {}
for {set index 0} {$index < [llength $order]} {incr index} {
  if {$index % $step == 0} {
    lappend placed_order tie:sg13g2_tielo:[expr {$index / $step}]
  }
  lappend placed_order [lindex $order $index]
}
write_def $build_dir/0_start.def
set places_file $build_dir/spare_places.tsv
exec openroad -python -no_init -no_splash -exit [file join $eco_dir spare_place.py] $release_dir/final.odb \
  $build_dir/0_start.def $groups_file $places_file $group_spread_um Metal1,Via1 [join $placed_order ,] \
  >@ stdout 2>@ stderr

# Create the cells where the packing put them
remove_fillers
set spares {}
set ties {}
set handle [open $places_file]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] group kind index master x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_${kind}_$index]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$kind eq "tie"} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
}
close $handle
puts "eco: [llength $spares] spare cells and [llength $ties] ties placed"

# Check the placement with every released cell locked
#
# The new cells stand in free sites already, so the placer should move none. A failure stops the stage, because no
# released cell may move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set planned [dict create]
foreach inst [concat $spares $ties] {
  dict set planned [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set shifted 0
foreach inst [concat $spares $ties] {
  if {[$inst getLocation] ne [dict get $planned [$inst getName]]} {
    incr shifted
  }
}
puts "eco: the placer moved $shifted of the new cells"

# Stop if a released cell has moved or gone
proc check_released {released} {
  set moved 0
  dict for {name cell} $released {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $cell 1 end]} {
      puts "eco: FAIL, $name moved or removed"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved released cells moved or removed"
  }
  puts "eco: every released cell stays in place"
}
check_released $released
global_connect
set cells [record_changes spare $released]
global_route -start_incremental

# Tie every spare input low, each pin to the nearest tie of its group that has room
#
# A tie net does not take its tie's name, because a SPEF node of such a net (spare_g16_tie_2:18) reads as a pin of
# the tie, and the parasitics of the net are then lost.
set pairs {}
set nets [dict create]
foreach tie $ties {
  set group [lindex [split [$tie getName] _] 1]
  set output [$tie findITerm L_LO]
  set net [odb::dbNet_create $block spare_${group}_low_[lindex [split [$tie getName] _] end]]
  $output connect $net
  dict set nets [$tie getName] [list $net 0]
  lassign [$output getAvgXY] found x y
  foreach spare $spares {
    if {[lindex [split [$spare getName] _] 1] ne $group || [[$spare getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    foreach term [$spare getITerms] {
      if {[$term isInputSignal]} {
        lassign [$term getAvgXY] found pin_x pin_y
        lappend pairs [list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] [$tie getName] $term]
      }
    }
  }
}
set tied 0
set farthest 0
set pairs [lsort -integer -index 0 $pairs]

# Give each tie its nearest pin first, so that no tie is left without a load
foreach tie $ties {
  foreach pair $pairs {
    lassign $pair gap name term
    if {$name ne [$tie getName] || [$term getNet] ne "NULL"} {
      continue
    }
    lassign [dict get $nets $name] net loads
    $term connect $net
    dict set nets $name [list $net [incr loads]]
    set farthest [expr {max($farthest, $gap)}]
    incr tied
    break
  }
}
foreach pair $pairs {
  lassign $pair gap tie term
  lassign [dict get $nets $tie] net loads
  if {[$term getNet] ne "NULL" || $loads >= $tie_fanout} {
    continue
  }
  $term connect $net
  dict set nets $tie [list $net [incr loads]]
  set farthest [expr {max($farthest, $gap)}]
  incr tied
}
set open 0
foreach spare $spares {
  foreach term [$spare getITerms] {
    if {[$term isInputSignal] && [$term getNet] eq "NULL" && [[$spare getMaster] getName] ne "sg13g2_antennanp"} {
      incr open
    }
  }
  $spare setDoNotTouch 1
}
foreach tie $ties {
  $tie setDoNotTouch 1
  [[$tie findITerm L_LO] getNet] setDoNotTouch 1
}
if {$open > 0} {
  error "eco: $open spare inputs found no tie with room"
}
dict for {name entry} $nets {
  if {[lindex $entry 1] == 0} {
    error "eco: tie $name holds no load"
  }
}
puts [format "eco: %d spare inputs tied low, the farthest %.1f um from its tie" $tied [expr {$farthest / double($dbu)}]]
write_db $build_dir/1_place.odb

# Route the new tie nets only
route_changed $places
set cells [record_changes antenna $cells]

# Extract the new routes and report what sign-off will judge
write_db $build_dir/2_route.odb
read_extracted 2_route
report_misses "spare base"
foreach corner {slow fast typ} {
  file copy -force $build_dir/2_route_$corner.spef $build_dir/9_repair_$corner.spef
}

# Fill the rows around the spares with plain fill cells only
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

check_released $released
write_changes changes_spare.tsv
save_stage 9_repair.odb
