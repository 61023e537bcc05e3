# Repair on extracted parasitics

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] diodes.tcl]
load_stage 8_route.odb 1
set block [ord::get_db_block]
pad_replaced_cells

# Extract a routed database and read its parasitics
#
# Nets that run round a macro come out of extraction with two to three times their global-route capacitance, so the
# repairs of the earlier stages miss them. Extraction drops the detailed router's patches from the database, so it
# runs in a session of its own on a written copy.
proc read_extracted {stage} {
  global build_dir flow_dir
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -no_splash -exit -threads 1 [file join $flow_dir extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner slow $build_dir/${stage}_slow.spef
  read_spef -corner fast $build_dir/${stage}_fast.spef
}

# Count the misses that the repair is for, on the extracted parasitics
#
# Fanout is left to repair_design and to sign-off, because the count of fanout misses crashes OpenSTA here.
proc report_misses {label} {
  set misses [dict create \
    setup [expr {[sta::worst_slack_cmd max] < 0}] \
    hold [expr {[sta::worst_slack_cmd min] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
  ]
  puts [format "repair: %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] [dict get $misses slew] \
    [dict get $misses capacitance]]
  report_check_types -max_slew -max_capacitance -violators
  return [tcl::mathop::+ {*}[dict values $misses]]
}

# Note where every pin of every net stands
proc pin_places {} {
  set places [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName] [[$pin getInst] getLocation]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# Split the clock nets over the kit's fanout limit of 8
#
# The tree builder can leave a root with more children than that. Its loads are cut into groups along x, each behind
# a buffer of its own.
proc split_clock_nets {} {
  set block [ord::get_db_block]
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend loads [list $x $y "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
      }
    }
    set count [llength $loads]
    if {$count <= 8} {
      continue
    }
    set groups [expr {($count + 7) / 8}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / 1000.0}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
        -load_pins [lmap load $group {get_full_name [sta::find_pin [lindex $load 2]]}] -location [list $x $y] \
        -buffer_name clkbuf_split_$::split_count
      incr ::split_count
      incr splits
    }
  }
  puts "repair: $splits buffers split clock nets over the fanout limit"
}
set ::split_count 0

# Route again the nets whose pins changed or moved, then repair the antennas of the new routes
#
# An SRAM input that the changes left without a diode or driver beside it gets a diode first, and one that the new
# routes leave at risk of the antenna rule gets a further diode after.
proc route_changed {before} {
  global build_dir
  set block [ord::get_db_block]
  place_macro_diodes "before routing the changes"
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
  puts "repair: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route \
    -output_drc $build_dir/reports/repair_drc.rpt \
    -verbose 1
  set rounds 0
  while {[check_antennas] > 0} {
    if {[incr rounds] > 3} {
      error "repair: antenna violations remain after three rounds of repair"
    }
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route \
      -output_drc $build_dir/reports/repair_drc.rpt \
      -verbose 1
  }
  mend_macro_antennas repair $build_dir/reports/repair_drc.rpt
}

# Strengthen the drivers of the macro pins that extraction finds slow or heavily loaded
#
# A macro input over 0.35 ns of slew at its worst corner is driven again (the SRAMs' limit is 0.595 ns at the slow corner
# and 0.38 ns at the fast one). Such
# nets often come from the far side of the macro and run round its end, or round both macros of a pair where the
# channel between them is crowded, and the resizer, which estimates a changed net from its placement, takes them for
# repaired at a fraction of their extracted length. A buffer at the middle of a net's inputs did not serve: the router
# took its own short net round the pair as well. So each group of the net's SRAM inputs that lies more than 60 um from
# the driver gets an 8x buffer of its own just outside the macro's halo, beside the group, which takes the group's
# inputs and their diodes as loads and is legalized with every other cell locked, so that it takes the free site nearest
# to that place. The long route then ends on buffer inputs, whose limit is the cell library's. Where every group is
# nearer, a 16x buffer is put beside the driver. Resizing the driver in place stops the estimator (EST-0104). A macro
# output with more than 0.048 pF of load (three quarters of 0.064 pF) gets a buffer just outside the macro edge that
# holds its pins.

# The point just outside a macro's halo, level with one of its pins, in database units
proc macro_pin_outside {inst term} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [expr {round(($::macro_diode_halo + 2.0) * $dbu)}]
  set box [$inst getBBox]
  lassign [$term getAvgXY] found x y
  set gaps [dict create \
    bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
    left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
    bottom {return [list $x [expr {[$box yMin] - $out}]]}
    top {return [list $x [expr {[$box yMax] + $out}]]}
    left {return [list [expr {[$box xMin] - $out}] $y]}
    right {return [list [expr {[$box xMax] + $out}] $y]}
  }
}

# Put a buffer beside each group of a net's SRAM inputs, with them and the net's diodes near them as its loads, and
# return how many were put
#
# Inputs whose points outside the halo lie within 60 um of one another form a group, and its buffer goes at the middle
# of those points. A group whose driver stands within 60 um of that middle gets none.
proc buffer_near_macro_inputs {net driver name} {
  set reach 60.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![[$inst getMaster] isBlock] || ![$term isInputSignal]} {
      continue
    }
    set load [list "[$inst getName]/[[$term getMTerm] getName]" {*}[macro_pin_outside $inst $term]]
    set joined -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      foreach member [lindex $groups $index] {
        if {(abs([lindex $member 1] - [lindex $load 1]) + abs([lindex $member 2] - [lindex $load 2])) \
          / double($dbu) <= $reach} {
          set joined $index
          break
        }
      }
      if {$joined >= 0} {
        break
      }
    }
    if {$joined >= 0} {
      lset groups $joined [concat [lindex $groups $joined] [list $load]]
    } else {
      lappend groups [list $load]
    }
  }
  lassign [[lindex [lmap term [$driver getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getAvgXY] \
    found driver_x driver_y
  set diodes [lmap term [$net getITerms] {
    expr {[string match sg13g2_antenna* [[[$term getInst] getMaster] getName]] ? $term : [continue]}}]
  set put 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
    set gap [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$gap <= $reach} {
      continue
    }
    set loads [lmap member $group {lindex $member 0}]
    foreach term $diodes {
      lassign [$term getAvgXY] found diode_x diode_y
      foreach member $group {
        if {(abs($diode_x - [lindex $member 1]) + abs($diode_y - [lindex $member 2])) / double($dbu) \
          <= $::macro_diode_reach} {
          lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
          break
        }
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [sta::find_pin [lindex $loads 0]]]] \
      -load_pins [lmap load $loads {get_full_name [sta::find_pin $load]}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name}_$put
    puts [format "repair: %s_%d put beside %d loads of %s, %.0f um from its driver" $name $put [llength $loads] \
      [$net getName] $gap]
    incr put
  }
  return $put
}

proc strengthen_macro_pins {round} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set buffered 0
  set near 0
  set treated [dict create]
  set treated_count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set sta_pin [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"]
      set sta_net [get_nets -of_objects $sta_pin]

      # Drive a slow input from near its pins, or harder
      if {[$pin isInputSignal]} {
        if {[get_property $sta_pin slew_max] <= 0.35 || [dict exists $treated [$net getName]]} {
          continue
        }
        dict set treated [$net getName] 1
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} {
          continue
        }
        set macro_terms [lmap term [$net getITerms] {
          expr {[[[$term getInst] getMaster] isBlock] && [$term isInputSignal] ? $term : [continue]}}]
        set put [buffer_near_macro_inputs $net $driver macro_near_${round}_$treated_count]
        incr treated_count
        if {$put > 0} {
          foreach term $macro_terms {
            dict set treated [[$term getNet] getName] 1
          }
          incr near $put
          continue
        }
        if {[[$driver getMaster] getName] in {sg13g2_buf_16 sg13g2_inv_16}} {
          continue
        }
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name $sta_net] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name macro_driver_${round}_$buffered
        incr buffered
        continue
      }

      # Buffer a heavily loaded output beside the macro
      if {[$pin isOutputSignal] && [$sta_net capacitance $scene max] > 0.048e-12} {
        set pin_box [$pin getBBox]
        if {[$pin_box yCenter] - [$box yMin] < [$box yMax] - [$pin_box yCenter]} {
          set y [expr {[$box yMin] - 6000}]
        } else {
          set y [expr {[$box yMax] + 6000}]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $sta_net] \
          -location [list [expr {[$pin_box xCenter] / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name macro_output_${round}_$buffered
        incr buffered
      }
    }
  }
  puts "repair: $buffered buffers added beside drivers and macro outputs, $near near SRAM inputs"
  if {$near > 0} {
    set placed [lmap inst [$block getInsts] {
      expr {[string match *macro_near_${round}_* [$inst getName]] ? $inst : [continue]}}]
    legalize_alone $placed
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst $placed {
      lassign [[$inst findITerm X] getAvgXY] found x y
      set nearest Inf
      foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
          lassign [$term getAvgXY] found pin_x pin_y
          set nearest [expr {min($nearest, (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu))}]
        }
      }
      puts [format "repair: %s legalized %.1f um from its nearest SRAM input" [$inst getName] $nearest]
    }
  }
}

# Repair in rounds, each on the parasitics extracted from the routes of the one before
#
# The resizer estimates the nets that it changes from their placement, which again undercounts those that run round
# a macro: one round left 50 SRAM data inputs over their slew limit. So each round's routes are extracted once more,
# and the repair goes on until the extracted design has no miss, for at most four rounds.
remove_fillers
read_extracted 8_route
set stage 8_route
set max_rounds 4
for {set round 1} {$round <= $max_rounds} {incr round} {
  if {[report_misses "round $round, before"] == 0 && $round > 1} {
    break
  }
  set before [pin_places]
  global_route -start_incremental
  if {$round == 1} {
    split_clock_nets
  }

  # Estimate the changed nets from placement and keep the extracted parasitics of the others
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/${stage}_slow.spef
  read_spef -corner fast $build_dir/${stage}_fast.spef
  strengthen_macro_pins $round
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose
  route_changed $before

  # Extract the new routes for the next round, or for the last report
  set stage 9_repair_[expr {$round + 1}]
  write_db $build_dir/$stage.odb
  read_extracted $stage
}
if {$round > $max_rounds} {
  report_misses "after $max_rounds rounds"
}

# Make room for the kit update's replacements
#
# Antenna repair can put a diode in the padding of a replaced cell, and the placer lets padding hang past the end of
# a row, so a few cells end up short of room. They or their neighbours are moved and their nets routed again, until
# nothing moves.
source [file join $flow_dir room.tcl]
for {set pass 1} {$pass <= 3} {incr pass} {
  set before [pin_places]
  global_route -start_incremental
  if {![llength [make_room]]} {
    global_route -end_incremental
    break
  }
  route_changed $before
  set stage 9_repair_room_$pass
  write_db $build_dir/$stage.odb
  read_extracted $stage
  report_misses "after making room, pass $pass"
}

# Keep the last extraction for the clock-tree check
foreach corner {slow fast} {
  file copy -force $build_dir/${stage}_$corner.spef $build_dir/9_repair_$corner.spef
}

# Fill the rows with plain fill cells only
#
# Decap cells break the Metal1 spacing rule of the kit. The padding beside the cells that the kit update replaces is
# dropped first, because fill now holds that room and an ECO removes fill before it places.
set_placement_padding -masters {sg13g2_a22oi_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} -right 0
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 9_repair.odb
