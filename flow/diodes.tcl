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

# Add a diode beside each SRAM input that lacks one, placed unlegalized, and return the new instances
proc add_macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($::macro_diode_halo * $dbu)}]
  set core [$block getCoreArea]
  set added {}
  set checked 0
  foreach pin [macro_diode_pins] {
    lassign $pin inst term net x y edge
    incr checked
    if {[macro_pin_guarded $net $x $y]} {
      continue
    }
    set before [dict get [macro_pin_guard $net $x $y] diode]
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
    lappend added $diode
    dict set ::macro_diode_targets [$diode getName] [list $x $y $before]
  }
  puts "diodes: $checked SRAM inputs driven by logic, [llength $added] new diodes"
  return $added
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
  set new [dict create]
  foreach diode $added {
    dict set new [$diode getName] 1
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
    puts "diodes: legalization with locked neighbours failed ($message), placing with every cell free"
    detailed_placement
  }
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
