# Rebuilt clock tree

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] .. scripts clock_arrivals.tcl]
set release_dir [file normalize $::env(RELEASE_DIR)]

load_eco $release_dir/final.odb
set block [ord::get_db_block]
puts "eco: start from [file tail $release_dir]/final.odb"

# Tree settings, derived in the specification's section Clock power
set leaf_buffer sg13g2_buf_4
set trunk_buffer sg13g2_buf_8
set root_buffer sg13g2_buf_8
set cluster_size 8
set cluster_diameter 60
set buffer_distance 300
set macro_lead 0.6

# Objects in name order
#
# Every loop that makes a choice takes its nets, cells and pins in name order, so that the stage depends on the
# database's content and not on the order in which it stores its objects.
proc by_name {objects} {
  return [lmap pair [lsort -index 0 [lmap object $objects {list [$object getName] $object}]] {lindex $pair 1}]
}
proc iterms_by_name {net} {
  return [lmap pair [lsort -index 0 [lmap term [$net getITerms] \
    {list "[[$term getInst] getName]/[[$term getMTerm] getName]" $term}]] {lindex $pair 1}]
}

# Note the released cells and routes
remove_fillers
set released [snapshot]
set places [pin_places]
global_route -start_incremental

# List the clock network from both clock ports
#
# Buffers and inverters reached from a port through buffers and clock gates belong to the tree. A buffer or inverter
# on a clock net that drives nothing is a dummy load.
proc clock_network {} {
  set block [ord::get_db_block]
  set tree {}
  set dummies {}
  set gates {}
  set pending [lmap port {core_clk axil_clk} {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [iterms_by_name $net] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp_1 $master]} {
        lappend gates $inst
        lappend pending [[$inst findITerm GCLK] getNet]
        continue
      }
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set out_net [$output getNet]
      if {$out_net eq "NULL" || [llength [$out_net getITerms]] < 2} {
        lappend dummies $inst
        continue
      }
      if {[string match sg13g2_inv_* $master]} {
        error "eco: inverter [$inst getName] drives the clock network"
      }
      lappend tree $inst
      lappend pending $out_net
    }
  }
  return [list $tree $dummies $gates]
}

# Count the clock cells by master
proc count_masters {label insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  puts "eco: $label: [llength $insts] cells, [join [lmap {master count} $counts {list $count $master}] {, }]"
}

# Report the registers' clock arrivals at the slow corner
#
# Register skew is the spread of arrivals at the clock pins of the registers of one clock, clock gates and macros left
# out, as sign-off and the clock-tree check measure it.
proc report_tree {label} {
  foreach clock {core_clk axil_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [[[$pin instance] cell] name]
      if {![string match sg13g2_*lgcp* $cell] && ![string match RM_IHPSG13_* $cell]} {
        lappend times [get_property $pin arrival_max_rise]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "eco: %s: %s registers %d, arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $label $clock \
      [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  report_power -corner slow
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
lassign [clock_network] tree dummies gates
count_masters "released tree" $tree
count_masters "released dummy loads" $dummies
puts "eco: [llength $gates] clock gates stay"
estimate_parasitics -placement
report_tree "released tree, placement estimate"

# Remove the tree and the dummy loads
#
# Each buffer's loads join its input net, so the ports end up driving the clock gates, the registers and the macros
# directly, and each gate its own registers.
foreach inst $dummies {
  odb::dbInst_destroy $inst
}
foreach inst $tree {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach pin [iterms_by_name $out_net] {
    if {[$pin getInst] eq $inst} {
      continue
    }
    $pin disconnect
    $pin connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
puts "eco: [llength $tree] tree buffers and [llength $dummies] dummy loads removed"

# Take the macro clock pins off the tree
#
# The macros are clocked about macro_lead ahead of the registers to cover their long input hold, so they are hung on
# their own buffers after the tree is built.
set macro_clock_pins [dict create]
foreach inst [by_name [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    dict lappend macro_clock_pins $inst $pin
    $pin disconnect
  }
}
puts "eco: [dict size $macro_clock_pins] macros off the tree"

# Build both trees
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list [lsort -unique [list $leaf_buffer $trunk_buffer]] \
  -tree_buf $trunk_buffer \
  -sink_clustering_enable \
  -sink_clustering_buffer $leaf_buffer \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -dont_use_dummy_load \
  -repair_clock_nets
set_clock_wire_rc

# Put back the clock gates that the tree builder moved
#
# The builder moves each gate off its row toward its registers. The gates go back to their released places, where
# their enable paths were closed.
set restored 0
foreach inst $gates {
  lassign [dict get $released [$inst getName]] master x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x == $x && $new_y == $y} {
    continue
  }
  puts [format "eco: %s moved %.1f um by the tree builder, put back" [$inst getName] \
    [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  incr restored
}
puts "eco: $restored clock gates put back"

# Rename the new tree buffers
#
# The builder reuses the released tree's names, and a reused name would read as a resized or moved cell in the
# changed-instance report.
set renamed 0
foreach inst [lindex [clock_network] 0] {
  $inst rename "[$inst getName]_r"
  incr renamed
}
puts "eco: $renamed new tree buffers renamed"

# Split the tree nets over the fanout limit of 8
#
# The builder can leave a root of a small tree with more children than that. Its loads are cut into groups along x,
# each behind a trunk buffer of its own, so that they all keep one level.
set ::splits 0
proc split_wide_nets {label} {
  set block [ord::get_db_block]
  set split 0
  foreach net [by_name [$block getNets]] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach pin [iterms_by_name $net] {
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
      insert_buffer -buffer_cell $::trunk_buffer -net [$net getName] \
        -load_pins [lmap load $group {get_full_name [sta::find_pin [lindex $load 2]]}] -location [list $x $y] \
        -buffer_name clkbuf_split_r$::splits
      incr ::splits
      incr split
    }
  }
  puts "eco: $label: $split buffers split tree nets over the fanout limit"
}
estimate_parasitics -placement
split_wide_nets "tree"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set register_arrival [mean_clock_arrival core_clk slow]
puts [format "eco: core_clk registers at %.3f ns on average" $register_arrival]


# Legalize the new cells with the others locked
legalize $released
set cells [record_changes clock_tree $released]

# Bring the tree to the sinks that a tree net reaches only round a macro
#
# The builder can put a tree buffer on one side of a macro with some of its sinks on the other. The wire then runs
# round the macro's end, and the clock slew at those sinks breaks the limit. A buffer whose loads all lie across moves
# to them. Otherwise the far sinks get a sibling buffer on the same parent net, so that their arrival keeps its level.
# Trunk nets that run round a macro are left alone.
estimate_parasitics -placement
set macros [lmap inst [by_name [$block getInsts]] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set detours 0
set moved_drivers {}
foreach net [by_name [$block getNets]] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set across {}
  foreach pin [iterms_by_name $net] {
    if {![$pin isInputSignal] || [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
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
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]

  # Move a driver whose loads all lie across to their side
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] == $count} {
    $driver setLocation $center_x $center_y
    lappend moved_drivers [$driver getName]
    continue
  }

  # Drive the far sinks from a sibling of the driver, so that they keep their level
  #
  # Where the parent net is full, the far sinks get a buffer behind the driver instead, a level later.
  set parent [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  if {[llength [lmap term [$parent getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] >= 8} {
    set parent $net
    set master [[ord::get_db] findMaster $leaf_buffer]
  }
  set sibling [odb::dbInst_create $block $master clkbuf_detour_r$detours]
  set branch [odb::dbNet_create $block clknet_detour_r$detours]
  $branch setSigType CLOCK
  [$sibling findITerm A] connect $parent
  [$sibling findITerm X] connect $branch
  foreach pin $across {
    $pin disconnect
    $pin connect $branch
  }
  $sibling setLocation $center_x $center_y
  $sibling setPlacementStatus PLACED
  incr detours
}
global_connect
puts "eco: [llength $moved_drivers] tree buffers moved to their loads across a macro, $detours siblings added for\
  loads across"
legalize [dict remove $cells {*}$moved_drivers]
set cells [record_changes clock_tree $cells]

# Balance the branches of core_clk
#
# The builder balances the clock gates' own tree against the ungated registers' tree, but not the branches behind the
# gates against each other or against that tree, whose depth and wire differ. A branch whose registers arrive more than
# 0.12 ns before the latest one gets a buffer in front of its head (a gate's clock pin, or the input of the register
# tree's root buffer), one at a time, for at most four rounds.
proc branch_registers {net} {
  set times {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [iterms_by_name $net] {
      if {![$pin isInputSignal]} {
        continue
      }
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [[$load findITerm X] getNet]
      } elseif {![string match sg13g2_*lgcp_1 $master]} {
        lappend times [get_property [sta::find_pin "[$load getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
      }
    }
  }
  return $times
}
proc branch_heads {} {
  set block [ord::get_db_block]
  set pending {}
  foreach pin [iterms_by_name [[$block findBTerm core_clk] getNet]] {
    lappend pending [$pin getInst]
  }
  set heads {}
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_1 $master]} {
      lappend heads [list $inst CLK GCLK]
    } elseif {[string match clkbuf_regs_* [$inst getName]]} {
      lappend heads [list $inst A X]
    } elseif {[string match sg13g2_buf_* $master]} {
      foreach pin [iterms_by_name [[$inst findITerm X] getNet]] {
        if {[$pin isInputSignal]} {
          lappend pending [$pin getInst]
        }
      }
    }
  }
  return $heads
}
proc branch_arrivals {} {
  set arrivals [dict create]
  foreach head [branch_heads] {
    lassign $head inst input output
    set times [branch_registers [[$inst findITerm $output] getNet]]
    if {[llength $times]} {
      dict set arrivals "[$inst getName]/$input" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $arrivals
}

# Bring early sink nets to their branch
#
# Within a branch, sinks that the builder hung on a trunk buffer instead of a leaf buffer arrive a stage early. Each
# net whose sinks arrive more than 0.12 ns before their branch's mean gets a buffer in front of them.
proc sink_nets {net} {
  set nets [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [iterms_by_name $net] {
      if {![$pin isInputSignal]} {
        continue
      }
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [[$load findITerm X] getNet]
      } elseif {![string match sg13g2_*lgcp_1 $master]} {
        set name "[$load getName]/[[$pin getMTerm] getName]"
        dict lappend nets $net [list $name [get_property [sta::find_pin $name] arrival_max_rise]]
      }
    }
  }
  return $nets
}
# Insert a leaf buffer in front of some clock pins, at their center
#
# A single clock pin (a gate's clock input, the input of a tree's root buffer or of a macro's clock buffer) gets a
# drive-2 buffer, which takes 0.0077 pJ a transition at the slow corner against a buf_4's 0.0141 pJ, since every
# such buffer switches at the full clock rate. The kit update bans the drive-1 buffer.
proc delay_pins {names buffer_name} {
  set buffer [expr {[llength $names] == 1 ? "sg13g2_buf_2" : $::leaf_buffer}]
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[[ord::get_db_block] findInst [file dirname $name]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $names]
  insert_buffer -buffer_cell $buffer -load_pins [lmap name $names {get_full_name [sta::find_pin $name]}] \
    -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] -buffer_name $buffer_name
}

# Bring each sink net to its branch
#
# Within a branch, sinks that the builder hung on a trunk buffer instead of a leaf buffer arrive a stage early. A net
# whose sinks arrive more than 0.12 ns before their branch's mean gets a buffer in front of them.
set ::leveled 0
proc level_sink_nets {label} {
  set early 0
  foreach head [branch_heads] {
    lassign $head inst input output
    set nets [sink_nets [[$inst findITerm $output] getNet]]
    set times [concat {*}[lmap sinks [dict values $nets] {lmap sink $sinks {lindex $sink 1}}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {net sinks} $nets {
      set net_mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
      if {$net_mean < $mean - 0.12} {
        delay_pins [lmap sink $sinks {lindex $sink 0}] clkbuf_level_$::leveled
        incr ::leveled
        incr early
      }
    }
  }
  puts "eco: $label: $early early sink nets delayed"
}

# Delay the early branches
set ::balanced 0
proc delay_branches {heads} {
  foreach head $heads {
    delay_pins [list $head] clkbuf_balance_$::balanced
    incr ::balanced
  }
}
proc balance_to_latest {} {
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [branch_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early [dict keys [dict filter $arrivals script {head arrival} {expr {$arrival < $latest - 0.12}}]]
    puts [format "eco: balancing round %d: %d branches, latest at %.3f ns, %d earlier than %.3f ns" $round \
      [dict size $arrivals] $latest [llength $early] [expr {$latest - 0.12}]]
    if {![llength $early]} {
      break
    }
    delay_branches $early
    estimate_parasitics -placement
  }
}
estimate_parasitics -placement
level_sink_nets "tree"
estimate_parasitics -placement
balance_to_latest
puts "eco: $::balanced buffers balance the gated branches"
legalize $cells
set cells [record_changes clock_tree $cells]

# Measure the registers' mean arrival on the legalized tree
estimate_parasitics -placement
set register_arrival [mean_clock_arrival core_clk slow]
puts [format "eco: core_clk registers at %.3f ns on average after legalization" $register_arrival]

# Delay the axil_clk tree to the core_clk tree's arrival
#
# The two clocks are timed as one synchronous family, and the small axil_clk tree arrives early. Buffers are added at
# its root one at a time until the mean arrivals agree within 0.05 ns.
set axil_port [$block findBTerm axil_clk]
set axil_x [[[lindex [$axil_port getBPins] 0] getBBox] xCenter]
set axil_y [expr {[[[lindex [$axil_port getBPins] 0] getBBox] yMin] - 20000}]
set stages 0
while {$register_arrival - [mean_clock_arrival axil_clk slow] > 0.05} {
  if {[incr stages] > 40} {
    error "eco: axil_clk is still [format %.3f [expr {$register_arrival - [mean_clock_arrival axil_clk slow]}]] ns early"
  }
  insert_buffer -buffer_cell $leaf_buffer -net [[$axil_port getNet] getName] -location [list [expr {$axil_x / 1000.0}] \
    [expr {$axil_y / 1000.0}]] -buffer_name axil_delay_r$stages
  estimate_parasitics -placement
}
puts [format "eco: %d buffers bring axil_clk registers to %.3f ns on average" $stages [mean_clock_arrival axil_clk slow]]

# Hang each macro on the tree
#
# Each macro gets a buffer beside its clock pins, fed from the nearest tree net whose driver switches about
# macro_lead before the registers, with 0.15 ns allowed for the buffer and its input wire. The registers' arrival is
# their mean late arrival, as the clock-tree check measures the leads. Only buffers that the clock reaches through
# buffers alone are taps, so that no macro hangs behind a clock gate. A tap net that already has 8 loads is passed
# over, since a split would add a level behind it. So is a tap whose wire to the macro's buffer would have to run round
# a macro: the router takes such a wire round the macro's end on Metal2 and Metal3, several times the estimated length,
# and the branch behind the tap then arrives late on extraction (specification, section Clock power).
set register_arrival [register_clock_mean [clock_sink_arrivals] core_clk slow]
puts [format "eco: core_clk registers at %.3f ns on average, late arrival" $register_arrival]
set macro_boxes [lmap macro $macros {set box [$macro getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
proc segment_crosses {x1 y1 x2 y2 box} {
  lassign $box left bottom right top
  return [expr {min($x1, $x2) < $right && max($x1, $x2) > $left && min($y1, $y2) < $top && max($y1, $y2) > $bottom}]
}
proc crosses_macro {x1 y1 x2 y2} {
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    lassign $corner cx cy
    set blocked 0
    foreach box $::macro_boxes {
      if {[segment_crosses $x1 $y1 $cx $cy $box] || [segment_crosses $cx $cy $x2 $y2 $box]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      return 0
    }
  }
  return 1
}
set tree_pins {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach pin [iterms_by_name $net] {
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
      if {abs($arrival - $target) > $window / 2} {
        continue
      }
      set loads [llength [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
      lassign [[$output getInst] getLocation] tap_x tap_y
      if {$loads >= 8 || [crosses_macro $tap_x $tap_y $x $y]} {
        continue
      }
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $output $arrival $distance]
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "eco: no tree net switches before [format %.3f $target] ns"
}
set buffer_master [[ord::get_db] findMaster $leaf_buffer]
set halo [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set index 0
dict for {macro pins} $macro_clock_pins {
  set pin_x [[[lindex $pins 0] getBBox] xCenter]
  set macro_box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set buffer_y [expr {[$macro_box yMax] + $halo}]
  } else {
    set buffer_y [expr {[$macro_box yMin] - $halo - [$buffer_master getHeight]}]
  }
  lassign [nearest_tap $pin_x $buffer_y [expr {$register_arrival - $macro_lead - 0.15}]] tap arrival
  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_r$index]
  set net [odb::dbNet_create $block macro_clk_r$index]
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

# Split again the nets that the detours and the balancing left over the fanout limit
estimate_parasitics -placement
split_wide_nets "balanced tree"

legalize $cells
set cells [record_changes clock_tree $cells]

# Read the constraints again, so that port budgets count from the new tree's mean arrival
read_constraints
set_clock_wire_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_network] tree dummies gates
count_masters "new tree" $tree
report_tree "new tree, placement estimate"

# Report the macro leads at the slow corner, measured as the clock-tree check measures them
proc macro_leads {} {
  return [macro_clock_leads [clock_sink_arrivals] slow]
}
foreach entry [macro_leads] {
  puts [format "eco: %s leads the registers by %.3f ns" {*}$entry]
}

# Hold each macro's lead inside 0.40 to 0.80 ns
#
# A macro that leads by more gets a buffer in front of its own clock buffer, beside it, so that the tap's wire keeps
# its shape. One that leads by less has its clock buffer moved to the nearest tap that gives it a lead of macro_lead
# on the present parasitics, with the rules of the first taps. The antenna diodes that protect the buffer's input move
# with it, since on the old tap net they would keep its wire running to the buffer's old place.
set ::macro_delays 0
proc tree_taps {} {
  set taps {}
  set pending [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [iterms_by_name $net] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [string match macro_clk* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      lappend taps [list $output [get_property [sta::find_pin [$inst getName]/X] arrival_max_rise]]
      lappend pending [$output getNet]
    }
  }
  return $taps
}
proc move_macro_buffer {buffer register_arrival} {
  set block [ord::get_db_block]
  set inst [$block findInst $buffer]
  set input [$inst findITerm A]
  set old_net [$input getNet]
  set own [expr {[get_property [sta::find_pin $buffer/X] arrival_max_rise] - \
    [get_property [sta::find_pin $buffer/A] arrival_max_rise]}]
  set sink_delay 0
  foreach term [[[$inst findITerm X] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
      set sink_delay [expr {max($sink_delay, [get_property [sta::find_pin $name] arrival_max_rise] - \
        [get_property [sta::find_pin $buffer/X] arrival_max_rise])}]
    }
  }
  set ::tree_pins [tree_taps]
  lassign [$inst getLocation] x y
  set target [expr {$register_arrival - $::macro_lead - $own - $sink_delay}]
  if {[catch {nearest_tap $x $y $target} found]} {
    puts "eco: $buffer stays, since $found"
    return 0
  }
  lassign $found tap arrival
  if {[$tap getNet] eq $old_net} {
    return 0
  }
  $input disconnect
  $input connect [$tap getNet]
  set diodes 0
  foreach term [iterms_by_name $old_net] {
    set diode [$term getInst]
    if {![string match sg13g2_antenna* [[$diode getMaster] getName]]} {
      continue
    }
    lassign [$diode getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= 30 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
      $term disconnect
      $term connect [$tap getNet]
      incr diodes
    }
  }
  puts [format "eco: %s moved to the tap %s at %.3f ns, with %d antenna diodes" $buffer \
    [[$tap getInst] getName] $arrival $diodes]
  return 1
}
proc hold_macro_leads {label} {
  set early {}
  set late {}
  foreach entry [macro_leads] {
    lassign $entry name lead
    set net [[[[ord::get_db_block] findInst [file dirname $name]] findITerm [file tail $name]] getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        if {$lead > 0.80} {
          lappend early [[$term getInst] getName]
        } elseif {$lead < 0.40} {
          lappend late [[$term getInst] getName]
        }
      }
    }
  }

  # Delay before moving, and each clock buffer once, since both clock pins of a macro share it
  set early [lsort -unique $early]
  set late [lsort -unique $late]
  foreach buffer $early {
    delay_pins [list "$buffer/A"] macro_clk_delay_r$::macro_delays
    incr ::macro_delays
  }
  set moved 0
  set register_arrival [register_clock_mean [clock_sink_arrivals] core_clk slow]
  foreach buffer $late {
    incr moved [move_macro_buffer $buffer $register_arrival]
  }
  puts "eco: $label: [llength $early] macro branches delayed, $moved moved to earlier taps"
}

# Count what the repair rounds are for, beyond the electrical misses
#
# The rounds go on until setup and hold keep the margins of the repair below, every macro lead lies inside 0.40 to
# 0.80 ns and the core_clk register skew is at most 0.45 ns, the leads and the skew measured as the clock-tree check
# measures them.
proc tree_misses {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set sinks [clock_sink_arrivals]
  set times [dict get $sinks registers core_clk,slow]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set leads [lmap entry [macro_clock_leads $sinks slow] {lindex $entry 1}]
  set slow [slow_hold]
  set corner [llength $::corner_ends]
  set misses [expr {($setup < 0.42) + ($hold < 0.060) + ($slow < 0.16) + \
    ([tcl::mathfunc::min {*}$leads] < 0.40) + ([tcl::mathfunc::max {*}$leads] > 0.80) + ($skew > 0.45) + $corner}]
  puts [format "eco: %s: setup %.3f ns, hold %.3f ns (slow %.3f ns), core_clk skew %.3f ns, macro leads %.3f to %.3f\
    ns, %d one-corner hold ends, %d misses" $label $setup $hold $slow $skew [tcl::mathfunc::min {*}$leads] \
    [tcl::mathfunc::max {*}$leads] $corner $misses]
  return $misses
}
# Balance the tree on extraction
#
# The placement estimate misses two things that extraction shows (specification, section Clock power): a tree net
# whose Steiner tree crosses a macro is routed round the macro's end, several times as long, and nets routed on
# Metal2 and Metal3 carry more capacitance per um than the trunks on Metal4 and Metal5. Both act on the tree buffers'
# delays, not on the wire delays. Each round on extraction therefore first gives every tree buffer whose delay on
# extraction exceeds its estimate by more than 0.05 ns the next drive strength (buf_4 to buf_8 to buf_16), so that
# the branches behind those nets come earlier. It then delays the earliest branches: each branch, or else each sink
# net, whose registers arrive within 0.10 ns of the earliest register and whose latest register arrives at least
# 0.15 ns (a buf_4 stage with its wire, at the slow corner) before the latest register gets a buf_4 in front of it.
# A delay therefore never makes a new latest register, so that the skew cannot grow from round to round. The stronger
# buffers come first, while the skew exceeds 0.40 ns, and the delays only where the skew still exceeds 0.45 ns after
# them: each buffer before a gate switches at the full clock rate, and each delayed branch needs hold buffers on the
# paths into it (a tried variant that delayed 7 branches and 20 sink nets in one round, with a hold margin of 0.065 ns,
# needed 250 hold buffers in that round, against 173 in all in release 1.2).
proc register_skew {} {
  set times [dict get [clock_sink_arrivals] registers core_clk,slow]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
proc buffer_delays {} {
  set delays [dict create]
  foreach inst [lindex [clock_network] 0] {
    set name [$inst getName]
    dict set delays $name [expr {[get_property [sta::find_pin $name/X] arrival_max_rise] - \
      [get_property [sta::find_pin $name/A] arrival_max_rise]}]
  }
  return $delays
}
set ::upsized 0
proc upsize_slow_buffers {label estimate} {
  set block [ord::get_db_block]
  set stronger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set count 0
  dict for {name delay} [buffer_delays] {
    if {![dict exists $estimate $name] || $delay - [dict get $estimate $name] <= 0.05} {
      continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master]} {
      continue
    }
    puts [format "eco: %s: %s takes %.3f ns on extraction against %.3f ns estimated, %s to %s" $label $name $delay \
      [dict get $estimate $name] $master [dict get $stronger $master]]
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    incr count
    incr ::upsized
  }
  puts "eco: $label: $count slow tree buffers given the next drive strength"
}
proc balance_on_extraction {label} {
  sta::worst_slack_cmd max
  set times [dict get [clock_sink_arrivals] registers core_clk,slow]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set branches 0
  set nets 0
  foreach head [branch_heads] {
    lassign $head inst input output
    set sinks [sink_nets [[$inst findITerm $output] getNet]]
    set arrivals [concat {*}[lmap group [dict values $sinks] {lmap sink $group {lindex $sink 1}}]]
    if {![llength $arrivals]} {
      continue
    }
    if {[tcl::mathfunc::min {*}$arrivals] < $earliest + 0.10 && [tcl::mathfunc::max {*}$arrivals] + 0.15 <= $latest} {
      delay_branches [list "[$inst getName]/$input"]
      incr branches
      continue
    }
    dict for {net group} $sinks {
      set arrivals [lmap sink $group {lindex $sink 1}]
      if {[tcl::mathfunc::min {*}$arrivals] < $earliest + 0.10 && [tcl::mathfunc::max {*}$arrivals] + 0.15 <= $latest} {
        delay_pins [lmap sink $group {lindex $sink 0}] clkbuf_level_$::leveled
        incr ::leveled
        incr nets
      }
    }
  }
  puts [format "eco: %s: registers at %.3f to %.3f ns, %d early branches and %d early sink nets delayed" $label \
    $earliest $latest $branches $nets]
}

# Where a hold buffer in front of an endpoint pin goes
#
# In front of a register or gate pin, at its cell. In front of a macro pin, just outside the macro edge that holds
# the pin, level with the pin: the macro's origin lies at its far corner, where a buffer at the origin drove the whole
# way round the macro. In run r25 such drive-2 buffers at the map-cache SRAM's origin drove its data and address
# pins on the far edge, 0.98 ns of slew at the slow corner against the 0.595 ns limit, from the last round to
# sign-off.
proc endpoint_place {db_pin} {
  set inst [$db_pin getInst]
  if {![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  set box [$inst getBBox]
  set pin_box [$db_pin getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set sides [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 6000}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 6000}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 6000}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 6000}] $y]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Delay the endpoints whose hold is short at the slow corner alone
#
# The repair holds one margin at both corners, which the fast corner binds. The slow corner needs its own, where the
# late branches leave less hold on some port and scan paths. Each endpoint under the
# given slack at the slow corner, with at least 0.52 ns of setup slack, gets a drive-2 buffer in front of its pin,
# which adds about 0.1 ns there and leaves the setup repair's 0.42 ns.
# Output ports are left to the repair.
set ::mended 0
proc slow_hold_ends {margin} {
  return [find_timing_paths -path_delay min -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $margin]
}
proc mend_slow_hold {margin} {
  set names [lmap path_end [slow_hold_ends $margin] {get_full_name [$path_end pin]}]
  set count 0
  set skipped 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "" || [sta::sta_to_db_pin $pin] eq "NULL" || [get_property $pin slack_max] < 0.52} {
      incr skipped
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $name] \
      -location [endpoint_place [sta::sta_to_db_pin $pin]] -buffer_name hold_slow_$::mended
    incr ::mended
    incr count
  }
  puts "eco: $count endpoints under [format %.2f $margin] ns of slow hold delayed, $skipped left for their setup"
}
proc slow_hold {} {
  set slacks [lmap path_end [find_timing_paths -path_delay min -corner slow -group_path_count 1 -endpoint_path_count 1] \
    {$path_end slack}]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] * 1e9 : 1e3}]
}
# Check hold at the fast and typical corners each alone, as sign-off times them
#
# Each runs in a session of its own (eco/corner_hold.tcl) on the database and extraction of a repair round. Its floor
# is sign-off's target at that corner (+0.060 and +0.101 ns, release 1.2) with 2 ps to spare. The endpoints under it
# are kept for the next round, which mends them, and count as misses until then.
set ::corner_ends {}
proc endpoint_hold {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [get_ports $name]
  }
  return [get_property $pin slack_min]
}
proc corner_hold {stage} {
  global build_dir eco_dir
  set ::corner_ends {}
  set script [file join $eco_dir corner_hold.tcl]
  set command {}
  foreach {corner floor} {fast 0.062 typ 0.103} {
    lappend command "env CORNER_HOLD_CORNER=$corner CORNER_HOLD_FLOOR=$floor EXTRACT_STAGE=$stage\
      openroad -no_init -no_splash -exit -threads 4 $script > $build_dir/logs_${stage}_$corner.log 2>&1 & pids+=(\$!)"
  }
  exec bash -c "set -e; pids=(); [join $command {; }]; for pid in \${pids\[@\]}; do wait \$pid; done"
  foreach corner {fast typ} {
    set log $build_dir/logs_${stage}_$corner.log
    set channel [open $log]
    set text [read $channel]
    close $channel
    file delete $log
    regexp -line {^corner_hold: .*$} $text summary
    puts "eco: $summary"
    set channel [open $build_dir/${stage}_${corner}_hold.txt]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![regexp {^end (\d+) \S+$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
      error "eco: $stage: the $corner-corner hold list is cut short"
    }
    foreach line [lrange $lines 0 end-1] {
      lassign $line name slack
      lappend ::corner_ends [list $corner $name $slack [endpoint_hold $name]]
    }
  }
  return [llength $::corner_ends]
}

# Mend the endpoints that the one-corner checks found under their floor
#
# The checks ran on the last extraction, and this round's hold repair may since have delayed some of their endpoints.
# So each endpoint's one-corner slack is moved by what its slack in this session has gained since that extraction, and
# an endpoint still under its floor gets a drive-2 buffer in front of its pin, about 0.04 ns at the fast corner and
# 0.06 ns at the typical one, where its setup slack allows, as mend_slow_hold does. Output ports are left to the
# repair.
proc mend_corner_hold {} {
  set names {}
  foreach entry $::corner_ends {
    lassign $entry corner name slack then
    set now [endpoint_hold $name]
    if {$slack + $now - $then < [dict get {fast 0.062 typ 0.103} $corner]} {
      lappend names $name
    }
  }
  set count 0
  set skipped 0
  foreach name [lsort -unique $names] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || [sta::sta_to_db_pin $pin] eq "NULL" || [get_property $pin slack_max] < 0.52} {
      incr skipped
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $name] \
      -location [endpoint_place [sta::sta_to_db_pin $pin]] -buffer_name hold_corner_$::mended
    incr ::mended
    incr count
  }
  puts "eco: $count endpoints under their one-corner hold floor delayed, $skipped left for their setup or the repair"
}

write_db $build_dir/1_tree.odb
if {[info exists ::env(CLOCK_STOP)] && $::env(CLOCK_STOP) eq "tree"} {
  exit
}

# Repair in rounds, each on the parasitics extracted with the updated rules from the routes of the one before
#
# The first round estimates every net from its placement, because the new tree reuses names of released nets, whose
# extracted parasitics would then be read onto other nets. It repairs no hold, since the estimate shows hold misses
# that extraction does not, and each would cost a buffer.
#
# After each extraction the constraints are read again, so that the port budgets count from the registers' mean
# arrival on extraction, as sign-off's do; on the estimate they came 0.07 to 0.14 ns later, and every port path
# read that much worse than at sign-off. The later rounds then hold the margins of release 1.2's rebuilt tree at
# sign-off: setup repair up to 0.42 ns (release 1.2: +0.413 ns), hold repair up to 0.060 ns (+0.060 ns at the fast
# corner), and a drive-2 buffer at each endpoint under 0.16 ns of hold at the slow corner (+0.151 ns). The hold margin
# stays release 1.2's, since many scan and port paths stand at 0.060 to 0.062 ns from the earlier repairs, and a
# margin of 0.062 ns took 245 hold buffers in one round.
#
# From round 2 on, each extraction is also timed at the fast and the typical corner each alone (corner_hold), and the
# next round delays every endpoint still under sign-off's target there (mend_corner_hold). The rounds end when
# nothing is missed, after six at most.
set stage ""
set max_rounds 6
set before $places
for {set round 1} {$round <= $max_rounds} {incr round} {
  if {$round > 1} {
    if {[report_misses "round $round, before"] + [tree_misses "round $round, before"] == 0} {
      break
    }
    set before [pin_places]
    global_route -start_incremental
    estimate_parasitics -placement
    set estimate [buffer_delays]
    read_spef -corner slow $build_dir/${stage}_slow.spef
    read_spef -corner fast $build_dir/${stage}_fast.spef

    # Balance the tree and hold the macro leads on the extracted parasitics
    #
    # The parasitics are read again afterwards, because a clock buffer moved on the tree leaves the estimator in a
    # state that stops the next repair (EST-0104).
    if {[register_skew] > 0.40} {
      upsize_slow_buffers "round $round" $estimate
      estimate_parasitics -placement
      read_spef -corner slow $build_dir/${stage}_slow.spef
      read_spef -corner fast $build_dir/${stage}_fast.spef
      if {[register_skew] > 0.45} {
        balance_on_extraction "round $round"
      }
    }
    hold_macro_leads "round $round"
    legalize $cells
    set cells [record_changes clock_tree $cells]
    estimate_parasitics -placement
    read_spef -corner slow $build_dir/${stage}_slow.spef
    read_spef -corner fast $build_dir/${stage}_fast.spef
  } else {
    report_misses "round 1, before"
  }

  # Repair slew, capacitance and fanout, then setup, then hold
  strengthen_macro_pins clock_$round
  repair_design -slew_margin 30 -cap_margin 30
  legalize $cells
  set cells [record_changes electrical $cells]
  repair_timing -setup -setup_margin [expr {$round > 1 ? 0.42 : 0.2}] -repair_tns 100
  legalize $cells
  set cells [record_changes setup $cells]
  if {$round > 1} {
    repair_timing -hold -hold_margin 0.060
    mend_slow_hold 0.16
    mend_corner_hold
    legalize $cells
    set cells [record_changes hold $cells]

    # Drive again each macro input that a hold buffer left slow on the estimate, as at the round's start
    strengthen_macro_pins clock_${round}_hold
    legalize $cells
    set cells [record_changes electrical $cells]
  }

  # Route the changed nets, then extract them for the next round or the last report
  route_changed $before
  set cells [record_changes antenna $cells]
  set stage 2_repair_$round
  write_db $build_dir/$stage.odb
  read_extracted $stage
  read_constraints
  set_clock_wire_rc
  set_propagated_clock [all_clocks]
  if {$round > 1} {
    corner_hold $stage
  }
}
if {$round > $max_rounds} {
  report_misses "after $max_rounds rounds"
  tree_misses "after $max_rounds rounds"
}

# Report the register skew on the placement estimate and on extraction of the last round's database
estimate_parasitics -placement
report_tree "new tree, last placement estimate"
read_spef -corner slow $build_dir/${stage}_slow.spef
read_spef -corner fast $build_dir/${stage}_fast.spef
report_tree "new tree, extracted"
foreach entry [macro_leads] {
  puts [format "eco: %s leads the registers by %.3f ns" {*}$entry]
}

# Hand the last round's database, its extraction and the changes so far to the removal of spare hold buffers
#
# That step (eco/clock_spare.tcl) runs in a session of its own, since the router of this one holds its routes and
# would not follow the removals (specification, section Clock power, subsection Hold buffers of the rebuilt tree).
foreach corner {slow fast typ} {
  file copy -force $build_dir/${stage}_$corner.spef $build_dir/3_rounds_$corner.spef
}
write_changes changes_clock_rounds.tsv
save_stage 3_rounds.odb
