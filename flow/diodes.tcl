# Antenna diodes at the SRAM inputs
#
# check_antennas judges an SRAM input from the figures of the macro's LEF, but the kit's rule is met or broken in the
# GDS, where the macro's own wire from the pin to its gates adds to the metal over the gate, and a route that reaches
# the pin on a high layer leaves the lower layers' metal without a driver until that layer is made. So every SRAM
# input that logic drives gets an sg13g2_antennanp beside it, just outside the macro's halo and level with the pin,
# unless the net's driver or a diode of the net already stands within the reach below. Clock inputs are left to the
# tree, and inputs held by a tie cell are left out, since the tie's own diffusion stands beside them.

# Distances in um from a pin within which a diode of the net, or the net's driver, protects it. The diodes are put
# about 12 um from their pins; where the rows there are full, legalization moved some up to 45 um away.
set ::macro_diode_reach 50.0
set ::macro_driver_reach 25.0

# Rows keep this far from the macros (the floorplan's halo)
set ::macro_diode_halo 10.0

proc macro_diode_name {} {
  set block [ord::get_db_block]
  while {[$block findInst macro_diode_$::macro_diode_next] ne "NULL"} {
    incr ::macro_diode_next
  }
  set name macro_diode_$::macro_diode_next
  incr ::macro_diode_next
  return $name
}
set ::macro_diode_next 0
set ::macro_diode_targets [dict create]

# The distances in um from a point to the nearest antenna diode and to the driver of a net, Inf where there is none
proc macro_pin_guard {net x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nearest [dict create diode Inf driver Inf]
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[string match sg13g2_antenna* [$master getName]]} {
      set kind diode
    } elseif {[$term isOutputSignal] && ![$master isBlock]} {
      set kind driver
    } else {
      continue
    }
    lassign [$term getAvgXY] found term_x term_y
    if {!$found} {
      continue
    }
    set gap [expr {(abs($term_x - $x) + abs($term_y - $y)) / double($dbu)}]
    if {$gap < [dict get $nearest $kind]} {
      dict set nearest $kind $gap
    }
  }
  return $nearest
}

# Whether a diode or the driver of a net stands near enough to a pin at a point
proc macro_pin_guarded {net x y} {
  set nearest [macro_pin_guard $net $x $y]
  return [expr {[dict get $nearest diode] <= $::macro_diode_reach || [dict get $nearest driver] <= $::macro_driver_reach}]
}

# The SRAM inputs that need a diode: a list of {instance pin net x y edge} in database units
proc macro_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
      if {[llength $drivers] == 0 && [llength [$net getBTerms]] == 0} {
        continue
      }
      if {[llength $drivers] == 1 && [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        continue
      }
      lassign [$term getAvgXY] found x y
      if {!$found} {
        error "diodes: no place for [$inst getName]/[[$term getMTerm] getName]"
      }
      set gaps [dict create \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      lappend pins [list $inst $term $net $x $y $edge]
    }
  }
  return $pins
}

# Put a new diode beside an SRAM input, unlegalized, just outside the macro's halo and level with the pin
proc add_pin_diode {inst net x y edge} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($::macro_diode_halo * $dbu)}]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  switch $edge {
    bottom {
      set diode_x [expr {$x - $width / 2}]
      set diode_y [expr {[$box yMin] - $halo - $height}]
    }
    top {
      set diode_x [expr {$x - $width / 2}]
      set diode_y [expr {[$box yMax] + $halo}]
    }
    left {
      set diode_x [expr {[$box xMin] - $halo - $width}]
      set diode_y [expr {$y - $height / 2}]
    }
    right {
      set diode_x [expr {[$box xMax] + $halo}]
      set diode_y [expr {$y - $height / 2}]
    }
  }
  set diode_x [expr {min(max($diode_x, [$core xMin]), [$core xMax] - $width)}]
  set diode_y [expr {min(max($diode_y, [$core yMin]), [$core yMax] - $height)}]
  set diode [odb::dbInst_create $block $master [macro_diode_name]]
  $diode setLocation $diode_x $diode_y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

# Add a diode beside each SRAM input that lacks one, placed unlegalized, and return the new instances
proc add_macro_diodes {} {
  set added {}
  set checked 0
  foreach pin [macro_diode_pins] {
    lassign $pin inst term net x y edge
    incr checked
    if {[macro_pin_guarded $net $x $y]} {
      continue
    }
    set before [dict get [macro_pin_guard $net $x $y] diode]
    set diode [add_pin_diode $inst $net $x $y $edge]
    lappend added $diode
    dict set ::macro_diode_targets [$diode getName] [list $x $y $before]
  }
  puts "diodes: $checked SRAM inputs driven by logic, [llength $added] new diodes"
  return $added
}

# Legalize new cells with every other cell locked, so that each takes the free site nearest to it, or with every cell
# free where that finds no room
proc legalize_alone {added} {
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "legalization with locked neighbours failed ($message), placing with every cell free"
    detailed_placement
  }
}

# Report the SRAM inputs that no diode or driver protects, and the farthest diode of those that one does; return the
# count of the unprotected
proc report_macro_diodes {label} {
  set farthest 0.0
  set unguarded 0
  set diodes 0
  foreach pin [macro_diode_pins] {
    lassign $pin inst term net x y edge
    set nearest [macro_pin_guard $net $x $y]
    if {![macro_pin_guarded $net $x $y]} {
      incr unguarded
      puts [format "diodes: %s/%s on %s has its nearest diode %.1f um and its driver %.1f um away" [$inst getName] \
        [[$term getMTerm] getName] [$net getName] [dict get $nearest diode] [dict get $nearest driver]]
    } elseif {[dict get $nearest diode] <= $::macro_diode_reach} {
      incr diodes
      set farthest [expr {max($farthest, [dict get $nearest diode])}]
    }
  }
  puts [format "diodes: %s: %d SRAM inputs with a diode within %.0f um (farthest %.1f um), %d with neither a diode nor their driver near enough" \
    $label $diodes $::macro_diode_reach $farthest $unguarded]
  return $unguarded
}

# Add the missing diodes and legalize them with every other cell locked, or with every cell free where that finds no
# room. A new diode that legalization puts beyond the reach and no nearer to its pin than the diode that the pin had
# already is removed again, so that a pin whose rows are full gains no second far diode at each call. Return the
# number of diodes kept.
proc place_macro_diodes {label} {
  set added [add_macro_diodes]
  if {[llength $added] == 0} {
    return 0
  }
  legalize_alone $added
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set kept 0
  foreach diode $added {
    lassign [dict get $::macro_diode_targets [$diode getName]] x y before
    lassign [[$diode findITerm A] getAvgXY] found diode_x diode_y
    set gap [expr {(abs($diode_x - $x) + abs($diode_y - $y)) / double($dbu)}]
    if {$gap > $::macro_diode_reach && $gap >= $before} {
      puts [format "diodes: %s removed again, legalized %.1f um from its pin, which has a diode at %.1f um" \
        [$diode getName] $gap $before]
      odb::dbInst_destroy $diode
    } else {
      incr kept
    }
  }
  puts "diodes: $kept of [llength $added] new diodes kept"
  report_macro_diodes $label
  return $kept
}

# The SRAM inputs whose routed metal leaves too little of the antenna limit for the macro's own wire
#
# check_antennas counts, for each layer, the metal joined to a gate through that layer and those below, and protects
# it only with a diode or driver that those layers join; it is the same rule as the kit's deck with a diode counted
# only from the metal that joins it. What it leaves out at an SRAM input is the macro's own wire from the pin to its
# gates, which takes up to 41% of the limit of 200 in the GDS. So an SRAM input counts as at risk when its cumulative
# ratio on a layer that no diode or driver protects comes within the allowance below of that layer's required ratio.
# Returns a list of {ratio pin net layer required}, the worst layer of each pin.
set ::macro_antenna_allowance 90.0

proc macro_antenna_risks {} {
  set nets [dict create]
  foreach pin [macro_diode_pins] {
    dict set nets [[lindex $pin 2] getName] 1
  }
  set worst [dict create]
  foreach name [dict keys $nets] {
    utl::redirectStringBegin
    check_antennas -net $name -verbose
    set text [utl::redirectStringEnd]
    set pin ""
    set macro 0
    set layer ""
    set ratio ""
    set parsed 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
        set macro [[[ord::get_db] findMaster $master] isBlock]
        continue
      }
      if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        set ratio ""
        continue
      }
      if {[regexp {Cumulative area ratio:\s+([0-9.]+)\s*$} $line -> value]} {
        set ratio $value
        continue
      }
      if {$macro && $ratio ne "" && [regexp {Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)} $line -> required]} {
        incr parsed
        if {$required > 0 && $ratio + $::macro_antenna_allowance > $required} {
          if {![dict exists $worst $pin] || $ratio > [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $ratio $pin $name $layer $required]
          }
        }
        set ratio ""
      }
    }
    if {$parsed == 0} {
      error "diodes: no cumulative ratio of an SRAM input read from check_antennas on $name"
    }
  }
  return [dict values $worst]
}

# Give each SRAM input at risk a further diode beside its pin and route its net again, for up to three rounds; return
# the count of inputs still at risk
proc mend_macro_antennas {label drc_report} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set risks [macro_antenna_risks]
    foreach risk $risks {
      lassign $risk ratio pin net layer required
      puts [format "diodes: %s: %s on %s at risk, %.1f on %s without a diode or driver that this layer joins" \
        $label $pin $net $ratio $layer]
    }
    puts "diodes: $label: [llength $risks] SRAM inputs at risk of the antenna rule, round $round"
    if {[llength $risks] == 0 || $round > 3} {
      return [llength $risks]
    }
    global_route -start_incremental
    set added {}
    set nets [dict create]
    foreach pin [macro_diode_pins] {
      lassign $pin inst term net x y edge
      set name "[$inst getName]/[[$term getMTerm] getName]"
      if {[lsearch -exact -index 1 $risks $name] >= 0} {
        lappend added [add_pin_diode $inst $net $x $y $edge]
        dict set nets [$net getName] $net
      }
    }
    legalize_alone $added
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "diodes: $label: [llength $added] diodes added, [dict size $nets] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    if {[check_antennas] > 0} {
      repair_antennas sg13g2_antennanp -ratio_margin 20
      detailed_route -output_drc $drc_report -verbose 1
    }
  }
}
