# Clock arrivals at the register and macro clock pins, as the clock-tree check and the clock-tree ECO measure them
#
# Both source this file, so that the stage holds the macro leads on the same figure that the check judges. The stage
# and scripts/clock_paths.tcl also take the estimate's clock wire from here.

# Clock wire capacitance for the estimate, in pF per um
#
# The kit's clock wire (0.162 fF/um) is 14% under what extraction gives the rebuilt tree's routed clock nets: 0.189
# fF/um, their total extracted capacitance over their routed length at the slow corner (specification, section Clock
# power). The tree is balanced and its macro taps are chosen on this figure; the resistance stays the kit's, which
# agrees with extraction (2.49 against 2.45 ohm/um).
set clock_wire_capacitance 1.888e-4
proc set_clock_wire_rc {} {
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance $::clock_wire_capacitance
}

# Read the latest rising arrival of the propagated clock at a pin, for each clock and corner
proc clock_pin_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# Collect the clock arrivals of every register and macro clock pin
#
# Clock gates are stages of the tree, not its sinks. Returns a dict with three keys: registers, a dict from
# "clock,corner" to the list of arrivals in ns; macros, a dict from clock and corner to a dict from pin name to
# arrival; unclocked, the register clock pins that see no propagated clock. Pins are taken in name order.
proc clock_sink_arrivals {} {
  # Bring the arrivals up to date, since the path iterator reads them as they stand
  sta::worst_slack_cmd max
  set macro_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend macro_cells [$master getName]
      }
    }
  }
  set registers [dict create]
  set macros [dict create]
  set unclocked {}
  set pins [lsort -command {apply {{a b} {string compare [sta::get_full_name $a] [sta::get_full_name $b]}}} \
    [sta::all_registers -clock_pins]]
  foreach pin $pins {
    set cell [[[$pin instance] cell] name]
    if {[string match sg13g2_*lgcp* $cell]} {
      continue
    }
    set found [clock_pin_arrivals $pin]
    if {![dict size $found]} {
      lappend unclocked [sta::get_full_name $pin]
      continue
    }
    dict for {clock corners} $found {
      dict for {corner time} $corners {
        if {$cell in $macro_cells} {
          dict set macros $clock $corner [sta::get_full_name $pin] $time
        } else {
          dict lappend registers $clock,$corner $time
        }
      }
    }
  }
  return [dict create registers $registers macros $macros unclocked $unclocked]
}

# Mean register arrival of one clock at one corner, in ns
proc register_clock_mean {sinks clock corner} {
  set times [dict get $sinks registers $clock,$corner]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Lead of each core_clk macro clock pin on the mean core_clk register arrival at one corner, as a list of pin and lead
proc macro_clock_leads {sinks corner} {
  set mean [register_clock_mean $sinks core_clk $corner]
  set leads {}
  dict for {pin time} [dict get $sinks macros core_clk $corner] {
    lappend leads [list $pin [expr {$mean - $time}]]
  }
  return $leads
}
