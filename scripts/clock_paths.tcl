# Clock network tables of one database, on the placement estimate and, where parasitics are given, on extraction
#
# Writes into OUT_DIR:
#   nets_LABEL.tsv  every clock net: driver, driver master and place, loads, routed length by layer, vias
#   pins_LABEL.tsv  every pin on the clock network: its net, and its latest rising arrival and slew at the slow corner
#                   on the estimate and on extraction
# scripts/clock_paths.py reads them. The database is timed with the updated kit (KIT_DIR) as the clock-tree ECO times
# it, and the estimate takes the stage's clock wire (CLOCK_WIRE=kit: the kit's). Without SPEF_SLOW and SPEF_FAST only
# the estimate is written.

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. eco load.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
foreach name {CHECK_DB OUT_DIR LABEL} {
  if {![info exists ::env($name)]} {
    puts "clock_paths: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "clock_paths: FAIL, no database $::env(CHECK_DB)"
  exit 1
}
set extracted [expr {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""}]
if {$extracted && (![file exists $::env(SPEF_SLOW)] || ![file exists $::env(SPEF_FAST)])} {
  puts "clock_paths: FAIL, SPEF_SLOW or SPEF_FAST names no file"
  exit 1
}
set ::clock_tree_built 1
read_libraries
read_db $::env(CHECK_DB)
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Estimate the clock wire as the clock-tree ECO does, or with the kit's figure when CLOCK_WIRE is kit
if {[info exists ::env(CLOCK_WIRE)] && $::env(CLOCK_WIRE) eq "kit"} {
  puts "clock_paths: estimate with the kit's clock wire"
} else {
  set_clock_wire_rc
  puts "clock_paths: estimate with the stage's clock wire, [expr {$::clock_wire_capacitance * 1e3}] fF/um"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $::env(OUT_DIR)

# List the clock nets: from both clock ports through buffers and clock gates
set nets {}
set seen [dict create]
set pending [lmap port {core_clk axil_clk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  lappend nets $net
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_1 $master]} {
      set out [[$inst findITerm GCLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set out [[$inst findITerm X] getNet]
    } else {
      continue
    }
    if {$out ne "NULL"} {
      lappend pending $out
    }
  }
}
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
puts "clock_paths: [llength $nets] clock nets"

# Routed length of a net by layer, in um, and its vias
proc routed_length {net} {
  set lengths [dict create Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0]
  set vias 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias 0]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode {
      0 - 1 - 2 - 3 {
        # A path, junction, short or virtual wire starts a new run of points
        set previous ""
      }
      4 - 5 {
        set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$previous ne ""} {
          dict incr lengths [[$decoder getLayer] getName] \
            [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      }
      6 - 7 {
        incr vias
      }
    }
  }
  return [list $lengths $vias 1]
}

set out [open $::env(OUT_DIR)/nets_$::env(LABEL).tsv w]
puts $out [join {net driver master x_um y_um loads load_pins routed Metal2_um Metal3_um Metal4_um Metal5_um \
  TopMetal1_um vias} \t]
set clock_pins {}
foreach net $nets {
  set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set loads [lsort [lmap term [$net getITerms] {expr {[$term isInputSignal] ? \
    "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]}}]]
  if {$driver eq ""} {
    set driver_name "port:[[lindex [$net getBTerms] 0] getName]"
    set master port
    lassign [[[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox] ll] x y
  } else {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set master [[[$driver getInst] getMaster] getName]
    lassign [[$driver getInst] getLocation] x y
    lappend clock_pins $driver_name
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        lappend clock_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
  }
  lassign [routed_length $net] lengths vias routed
  lappend clock_pins {*}$loads
  puts $out [join [list [$net getName] $driver_name $master [format %.2f [expr {double($x) / $units}]] \
    [format %.2f [expr {double($y) / $units}]] [llength $loads] [join $loads ,] $routed \
    {*}[lmap layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {format %.2f [expr {double([dict get $lengths $layer]) / $units}]}] \
    $vias] \t]
}
close $out
set clock_pins [lsort -unique $clock_pins]

# Arrival and slew of every clock pin at the slow corner
proc pin_times {names} {
  set times [dict create]
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      error "clock_paths: no pin $name"
    }
    set found [clock_pin_arrivals $pin]
    set arrival ""
    foreach clock {core_clk axil_clk} {
      if {[dict exists $found $clock slow]} {
        set arrival [format %.4f [dict get $found $clock slow]]
        break
      }
    }
    set slew [format %.4f [expr {[get_property $pin slew_max]}]]
    dict set times $name [list $arrival $slew]
  }
  return $times
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set estimate [pin_times $clock_pins]
set sinks [clock_sink_arrivals]
puts [format "clock_paths: estimate: core_clk registers mean %.4f ns" [register_clock_mean $sinks core_clk slow]]
set extraction {}
if {$extracted} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  sta::worst_slack_cmd max
  set extraction [pin_times $clock_pins]
  set sinks [clock_sink_arrivals]
  puts [format "clock_paths: extraction: core_clk registers mean %.4f ns" [register_clock_mean $sinks core_clk slow]]
}
set out [open $::env(OUT_DIR)/pins_$::env(LABEL).tsv w]
puts $out [join {pin estimate_ns estimate_slew_ns extraction_ns extraction_slew_ns} \t]
foreach name $clock_pins {
  set row [list $name {*}[dict get $estimate $name]]
  if {$extracted} {
    lappend row {*}[dict get $extraction $name]
  } else {
    lappend row "" ""
  }
  puts $out [join $row \t]
}
close $out
puts "clock_paths: [llength $clock_pins] pins written to $::env(OUT_DIR)/pins_$::env(LABEL).tsv"
