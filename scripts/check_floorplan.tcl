# Floorplan and scan checks

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Targets
set target_utilization 0.53
set utilization_tolerance 0.005
set aspect_tolerance 0.002
set halo 10.0
set channel_min 60.0
set afe_reach 150.0
set lane_reach 635.0

set failures 0
proc check {item passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc some {items} {
  set shown [lrange $items 0 4]
  return [expr {[llength $items] > 5 ? "[join $shown {, }] and [expr {[llength $items] - 5}] more" : [join $shown {, }]}]
}

# Read timing views for the clock domains
foreach file [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [glob $sram_dir/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty $file
}
read_sdc constraints/fpr_engine.flow.sdc
puts "check_floorplan: [$block getName], [llength [$block getInsts]] instances"

# Outline
set die [$block getDieAreaPolygon]
set corners {}
set points [$die getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point x] [$point y]]
}
set corners [lsort -unique $corners]
set die_box [$block getDieArea]
set die_width [$die_box dx]
set die_height [$die_box dy]
set notch_x [expr {[$die_box xMin] + $die_width / 2}]
set notch_y [expr {[$die_box yMin] + $die_height / 2}]
set expected [lsort [list [list [$die_box xMin] [$die_box yMin]] [list $notch_x [$die_box yMin]] \
  [list $notch_x $notch_y] [list [$die_box xMax] $notch_y] [list [$die_box xMax] [$die_box yMax]] \
  [list [$die_box xMin] [$die_box yMax]]]]
set aspect [expr {double($die_width) / $die_height}]
check outline [expr {$corners eq $expected && abs($aspect - 1.5) <= $aspect_tolerance}] \
  [format "%.2f x %.2f um, aspect %.4f, notch %.2f x %.2f um at the lower right, %d corners" \
  [microns $die_width] [microns $die_height] $aspect [microns [expr {[$die_box xMax] - $notch_x}]] \
  [microns [expr {$notch_y - [$die_box yMin]}]] [llength $corners]]

# Area of the L-shaped core
set core [$block getCoreAreaPolygon]
set points [$core getPoints]
set doubled 0.0
for {set i 0} {$i < [$points size]} {incr i} {
  set here [$points get $i]
  set next [$points get [expr {($i + 1) % [$points size]}]]
  set doubled [expr {$doubled + double([$here x]) * [$next y] - double([$next x]) * [$here y]}]
}
set core_area [expr {abs($doubled) / 2.0 / $dbu / $dbu}]

# Utilization
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
  check utilization 0 "the database does not record the synthesized cell area"
} else {
  set start [expr {([$property getValue] + $macro_area) / $core_area}]
  check utilization [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
    [format "start %.2f%% (synthesized cells %.0f um2, macros %.0f um2, L core %.0f um2), target %.1f%% +/- %.1f" \
    [expr {100 * $start}] [$property getValue] $macro_area $core_area [expr {100 * $target_utilization}] \
    [expr {100 * $utilization_tolerance}]]
}
puts [format "     now %.2f%% with %.0f um2 of cells" [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area]

# Notch keep-out
proc in_notch {box} {
  global notch_x notch_y
  return [expr {[$box xMax] > $notch_x && [$box yMin] < $notch_y}]
}
set intruders {}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
    lappend intruders "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        lappend intruders "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
check notch [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? [some $intruders] : "no row, cell or grid"}]

# Halos around the macros
set crowded {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo * $dbu}]
  set y0 [expr {[$box yMin] - $halo * $dbu}]
  set x1 [expr {[$box xMax] + $halo * $dbu}]
  set y1 [expr {[$box yMax] + $halo * $dbu}]
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      lappend crowded "row [$row getName] at [$macro getName]"
    }
  }
}
check halo [expr {[llength $crowded] == 0}] \
  [expr {[llength $crowded] ? [some $crowded] : "no row within $halo um of a macro"}]

# Macros
set placed_wrong {}
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [[$block getCoreArea] xMin] && [$box xMax] <= [[$block getCoreArea] xMax]
    && [$box yMin] >= [[$block getCoreArea] yMin] && [$box yMax] <= [[$block getCoreArea] yMax] && ![in_notch $box]}]
  if {[$macro getOrient] ni {R0 MX}} {
    lappend placed_wrong "[$macro getName] is [$macro getOrient]"
  }
  if {!$inside} {
    lappend placed_wrong "[$macro getName] is outside the arms"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend placed_wrong "[$macro getName] is [$macro getPlacementStatus]"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend placed_wrong "[$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
      && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend placed_wrong "[$macro getName] overlaps [$other getName]"
    }
  }
}
check macros [expr {[llength $macros] == 8 && [llength $placed_wrong] == 0}] \
  [expr {[llength $placed_wrong] ? [some $placed_wrong] : "[llength $macros] macros, R0 or MX, fixed, in the arms"}]

# Facing pairs
#
# Every pin is on the bottom edge, so an R0 macro faces down and an MX macro faces up. Each must face a partner across
# a channel.
set unpaired {}
set channels {}
foreach macro $macros {
  set box [$macro getBBox]
  set partner ""
  set gap ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other getOrient] eq [$macro getOrient]} {
      continue
    }
    if {[$box xMin] >= [$other_box xMax] || [$box xMax] <= [$other_box xMin]} {
      continue
    }
    set distance [expr {[$macro getOrient] eq "R0" ? [$box yMin] - [$other_box yMax] : [$other_box yMin] - [$box yMax]}]
    if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
      set partner $other
      set gap $distance
    }
  }
  if {$partner eq "" || [microns $gap] < $channel_min} {
    lappend unpaired "[$macro getName] ([expr {$partner eq "" ? "no partner" : "[format %.1f [microns $gap]] um"}])"
  } else {
    lappend channels [format %.0f [microns $gap]]
  }
}
check channels [expr {[llength $unpaired] == 0}] \
  [expr {[llength $unpaired] ? [some $unpaired] : "pins face a partner across [join [lsort -unique $channels] {, }] um"}]

# Pin sides
set top_arm_macros [lmap macro $macros {expr {[[$macro getBBox] yMax] > $notch_y ? $macro : [continue]}}]
proc side_of {box} {
  global die_box notch_x notch_y
  if {[$box yMax] == [$die_box yMax]} {
    return top
  }
  if {[$box xMin] == [$die_box xMin]} {
    return left
  }
  if {[$box xMax] == $notch_x && [$box yMax] <= $notch_y} {
    return notch
  }
  if {[$box yMin] == $notch_y && [$box xMin] >= $notch_x} {
    return notch
  }
  return other
}
set misplaced {}
set counts [dict create top 0 left 0 notch 0]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side [side_of $box]
  set wanted [expr {[string match afe_* $name] ? "notch" : [string match gate_* $name] ? "left" : "top"}]
  if {$side ne $wanted} {
    lappend misplaced "$name on $side"
    continue
  }
  dict incr counts $side
  if {$side eq "notch"} {
    set reach [expr {max(abs([$box xMin] - $notch_x), abs([$box yMin] - $notch_y))}]
    if {[microns $reach] > $afe_reach} {
      lappend misplaced "$name [format %.0f [microns $reach]] um from the notch corner"
    }
  }
  if {$side eq "top"} {
    foreach macro $top_arm_macros {
      set macro_box [$macro getBBox]
      if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax]} {
        lappend misplaced "$name above [$macro getName]"
      }
    }
  }
  if {[[lindex $pins 0] getBoxes] ne "" && [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel] > 5} {
    lappend misplaced "$name above Metal5"
  }
}
check pins [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [some $misplaced] :
  "[dict get $counts top] on the top edge, none above a macro, [dict get $counts left] on the left edge,\
  [dict get $counts notch] on the notch within $afe_reach um of its corner"}]

# Lanes near the notch corner
#
# The four lanes with their column filters take about 190,000 um2, which at the placement density of 0.6 fills a
# quarter disc of 635 um radius round the corner, so the centre of each lane's cells must lie within that radius.
set lane_sums [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^gen_lane\\?\[(\d)\\?\]\.u_lane/} [$inst getName] -> lane] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend lane_sums $lane [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set lane_faults {}
set lane_reaches {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $lane_sums $lane]} {
    lappend lane_faults "lane $lane has no placed cells"
    continue
  }
  set centres [dict get $lane_sums $lane]
  set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
  set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
  set reach [microns [expr {hypot($x - $notch_x, $y - $notch_y)}]]
  lappend lane_reaches [format %.0f $reach]
  if {$reach > $lane_reach} {
    lappend lane_faults [format "lane %d centre %.0f um from the notch corner" $lane $reach]
  }
}
check lanes [expr {[llength $lane_faults] == 0}] [expr {[llength $lane_faults] ? [some $lane_faults] :
  "lane centres [join $lane_reaches {, }] um from the notch corner, within $lane_reach um"}]

# Macros as frozen
#
# With FROZEN_DEF set, every macro must keep the place and orientation that the frozen database gives it.
if {[info exists ::env(FROZEN_DEF)]} {
  set handle [open $::env(FROZEN_DEF)]
  set frozen_macros [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      dict set frozen_macros $name [list $master $x $y $orient]
    }
  }
  close $handle
  set moved_macros {}
  set def_orients {N R0 FN MY S R180 FS MX}
  foreach macro $macros {
    set name [$macro getName]
    if {![dict exists $frozen_macros $name]} {
      lappend moved_macros "$name is not in the frozen database"
      continue
    }
    lassign [dict get $frozen_macros $name] master x y orient
    set orient [dict get $def_orients $orient]
    if {[[$macro getMaster] getName] ne $master || [$macro getLocation] ne [list $x $y] || [$macro getOrient] ne $orient} {
      lappend moved_macros "$name at [$macro getLocation] [$macro getOrient], frozen at $x $y $orient"
    }
  }
  check frozen_macros [expr {[dict size $frozen_macros] == 8 && [llength $moved_macros] == 0}] \
    [expr {[llength $moved_macros] ? [some $moved_macros] : "[dict size $frozen_macros] macros where the frozen database has them"}]
}

# Supplies
set supply_faults {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_faults "no net $name"
    continue
  }
  set layers {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "TopMetal1"} {
    lappend supply_faults "$name pins on [expr {[llength $layers] ? [join [lsort -unique $layers] {, }] : "no layer"}]"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getName] eq "TopMetal2"} {
        lappend supply_faults "$name strap on TopMetal2"
        break
      }
    }
  }
}
set floating {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  lappend supply_faults "unconnected [some $floating]"
}
check supplies [expr {[llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [some $supply_faults] : "VDD and VSS pins on TopMetal1, every supply pin connected, no TopMetal2"}]

# Routing layers
#
# Signal pins are checked with the pins above. Routed wires are held to Metal5 by the sign-off routing check.
set top_name [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check routing_layers [expr {$top_name eq "Metal5"}] "the flow routes signals up to $top_name"

# Scan chains
#
# Each chain runs from scan_in[k] through the scan inputs (SCD) of its registers to scan_out[k], through buffers only.
# Hold repair puts delay cells on some links, which count as buffers.
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}
proc sinks_of {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    if {[is_buffer $inst] && [[$pin getMTerm] getName] eq "A"} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[sinks_of $next]
      }
    } else {
      lappend found $pin
    }
  }
  foreach term [$net getBTerms] {
    lappend found $term
  }
  return $found
}
proc source_port {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [$term getName]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [is_buffer [$pin getInst]]} {
      set input [[[$pin getInst] findITerm A] getNet]
      return [expr {$input eq "NULL" ? "" : [source_port $input]}]
    }
  }
  return ""
}
set domain_of [dict create]
foreach clock {core_clk axil_clk} {
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain_of [[sta::sta_to_db_inst $register] getName] $clock
  }
}
# Take every scan register but a spare flop whose clock a tie holds low
set scan_registers {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set tied 0
  if {$clock_net ne "NULL"} {
    foreach term [$clock_net getITerms] {
      if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set tied 1
      }
    }
  }
  if {$tied} {
    incr spare_flops
    continue
  }
  lappend scan_registers [$inst getName]
}
set chain_faults {}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted_domain [expr {$chain < 7 ? "core_clk" : "axil_clk"}]
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set next ""
    foreach sink [sinks_of $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          lappend chain_faults "chain $chain forks at [[$sink getInst] getName]"
        }
        set next [$sink getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    set name [$next getName]
    if {[dict exists $visited $name]} {
      lappend chain_faults "chain $chain loops at $name"
      break
    }
    dict set visited $name $chain
    if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne $wanted_domain} {
      lappend chain_faults "chain $chain holds $name of [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "no domain"}]"
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length == 0} {
    lappend chain_faults "chain $chain is empty"
  }
  if {$last ne "" && [source_port [[$last findITerm RESET_B] getNet]] in {core_rst_n axil_rst_n}} {
    lappend chain_faults "chain $chain ends on reset synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set missed {}
foreach name $scan_registers {
  if {![dict exists $visited $name]} {
    lappend missed $name
  }
}
if {[llength $missed]} {
  lappend chain_faults "[llength $missed] scan registers on no chain, such as [lindex $missed 0]"
}
check scan_chains [expr {[llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? [some $chain_faults] :
  "8 chains of [join $lengths {, }] registers, 0 to 6 on core_clk and 7 on axil_clk, $spare_flops spare flops held tied"}]

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
