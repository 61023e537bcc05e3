# Clock trees and repair

source [file join [file dirname [info script]] load.tcl]
load_stage 6_place.odb
set block [ord::get_db_block]
pad_replaced_cells

# Take the macro clock pins off the tree
#
# The macros are clocked from an earlier point of the tree than the registers that drive them, to cover their long
# input hold. The tree builder ignores latency set on a pin, so the pins are disconnected while the tree is built
# and hung on their own buffers afterwards.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    dict lappend macro_clock_pins $inst $pin
    set clock_net [$pin getNet]
    $pin disconnect
  }
}
puts "cts: [dict size $macro_clock_pins] macros off the tree of [$clock_net getName]"

# Build both trees
#
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# Buffer the sinks that a tree net reaches only round a macro
#
# Legalizing can leave a tree buffer on one side of a macro with some of its sinks on the other. The wire then runs
# round the macro's end, and the clock slew at those sinks breaks the limit. Such sinks get a buffer of their own on
# their side.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set detours 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set across {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    lassign [[$pin getInst] getLocation] x y
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      if {($y < [$box yMin] && $driver_y > [$box yMax]) || ($y > [$box yMax] && $driver_y < [$box yMin])} {
        lappend across $pin
        break
      }
    }
  }
  if {![llength $across]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach pin $across {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $across]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
    -load_pins [lmap pin $across {get_full_name [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]}] \
    -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
    -buffer_name clkbuf_detour_$detours
  incr detours
}
puts "cts: $detours tree nets buffered on the far side of a macro"
estimate_parasitics -placement

# Measure the registers' mean clock arrival at the slow corner
set ::clock_tree_built 1
set register_arrival [mean_clock_arrival core_clk slow]
puts [format "cts: core_clk registers at %.3f ns on average" $register_arrival]

# Delay the axil_clk tree to the core_clk tree's arrival
#
# The two clocks are timed as one synchronous family, but the small axil_clk tree arrives about a nanosecond before
# the core tree, which gated branches make deep. Without this every path from the register file to the core would
# need that nanosecond of hold delay. Buffers are added at the root one at a time until the means agree.
set axil_port [$block findBTerm axil_clk]
set axil_x [[[lindex [$axil_port getBPins] 0] getBBox] xCenter]
set axil_y [expr {[[[lindex [$axil_port getBPins] 0] getBBox] yMin] - 20000}]
set stages 0
while {$register_arrival - [mean_clock_arrival axil_clk slow] > 0.05} {
  if {[incr stages] > 40} {
    error "cts: axil_clk is still [format %.3f [expr {$register_arrival - [mean_clock_arrival axil_clk slow]}]] ns early"
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[$axil_port getNet] getName] -location [list [expr {$axil_x / 1000.0}] \
    [expr {$axil_y / 1000.0}]] -buffer_name axil_delay_$stages
  estimate_parasitics -placement
}
puts [format "cts: %d buffers bring axil_clk registers to %.3f ns on average" $stages [mean_clock_arrival axil_clk slow]]

# Hang each macro on the tree
#
# Each macro gets a buffer beside its clock pins, fed from the nearest tree net whose driver switches early enough
# that the pins see the clock about macro_lead before the registers, with 0.15 ns guessed for the buffer and its
# input wire. The tree's levels are about 0.12 ns apart, so the lead lands within about 0.2 ns of the goal. Only
# buffers that the clock reaches through buffers alone are taps, so that no macro hangs behind a clock gate.
set macro_lead 0.6
set tree_pins {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lappend tree_pins [list $output [get_property [sta::find_pin [$inst getName]/X] arrival_max_rise]]
    lappend pending [$output getNet]
  }
}
proc nearest_tap {x y target} {
  global tree_pins
  foreach window {0.2 0.4 0.8} {
    set best ""
    foreach entry $tree_pins {
      lassign $entry output arrival
      if {$arrival > $target || $arrival < $target - $window} {
        continue
      }
      lassign [[$output getInst] getLocation] tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $output $arrival $distance]
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "cts: no tree net switches before [format %.3f $target] ns"
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set halo [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set index 0
dict for {macro pins} $macro_clock_pins {
  set box [[lindex $pins 0] getBBox]
  set pin_x [$box xCenter]
  set macro_box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set buffer_y [expr {[$macro_box yMax] + $halo}]
  } else {
    set buffer_y [expr {[$macro_box yMin] - $halo - [$buffer_master getHeight]}]
  }
  lassign [nearest_tap $pin_x $buffer_y [expr {$register_arrival - $macro_lead - 0.15}]] tap arrival
  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$tap getNet]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

# Read the constraints again, so that port budgets count from the tree's mean arrival
read_constraints
estimate_parasitics -placement
dict for {macro pins} $macro_clock_pins {
  set name [$macro getName]/[[[lindex $pins 0] getMTerm] getName]
  set lead [expr {$register_arrival - [get_property [sta::find_pin $name] arrival_max_rise]}]
  puts [format "cts: %s clocked %.3f ns ahead of the registers" [$macro getName] $lead]
}

# Repair setup and hold at both corners
#
# Hold keeps a margin for the difference between estimated and extracted parasitics, which reached 0.12 ns on
# macro inputs.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

# Report timing
file mkdir $build_dir/reports
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $build_dir/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $build_dir/reports/cts_hold_paths.txt

save_stage 7_cts.odb
