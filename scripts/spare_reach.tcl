# Spare groups

source [file join [file dirname [file normalize [info script]]] .. eco spare_mix.tcl]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "spare_reach: FAIL, no database loaded"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set used_allowed [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) eq "1"}]

# A used spare takes logic on its inputs, so the tie test applies to unused spares only. No input may float.
puts "spare_reach: [$block getName], every logic cell within $spare_reach_um um of a group"
set failures 0

# Collect the spares and ties by group
set kinds [dict create]
foreach {kind master count} $spare_mix {
  dict set kinds $kind [list $master $count]
}
set groups [dict create]
set used 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$kind eq "tie"} {
    if {$master ne "sg13g2_tielo"} {
      puts "spare_reach: FAIL, [$inst getName] is a $master"
      incr failures
    }
    continue
  }
  if {![dict exists $kinds $kind] || [lindex [dict get $kinds $kind] 0] ne $master} {
    puts "spare_reach: FAIL, [$inst getName] is a $master, not a spare of the mix"
    incr failures
    continue
  }
  dict lappend groups $group $inst
  if {![$inst isDoNotTouch]} {
    puts "spare_reach: FAIL, [$inst getName] is not dont_touch"
    incr failures
  }

  # Check that an unused spare has every input tied low and every output open
  set connected 0
  set untied 0
  set floating 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] || [$term isOutputSignal]} {
      set net [$term getNet]
    } else {
      continue
    }
    if {[$term isOutputSignal] && $net ne "NULL"} {
      incr connected
    }
    if {[$term isInputSignal] && $kind ne "diode"} {
      if {$net eq "NULL"} {
        incr untied
        incr floating
        continue
      }
      set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        incr untied
      }
    }
    if {[$term isInputSignal] && $kind eq "diode" && $net ne "NULL"} {
      incr connected
    }
  }
  if {$floating > 0} {
    puts "spare_reach: FAIL, [$inst getName] has $floating inputs without a net"
    incr failures
  } elseif {$connected > 0 || $untied > 0} {
    if {$used_allowed && $connected > 0} {
      incr used
    } else {
      puts "spare_reach: FAIL, [$inst getName] has $connected connected outputs and $untied inputs not tied low"
      incr failures
    }
  }
}

# Check each group's mix and find its centre
set centres {}
dict for {group members} $groups {
  set counts [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    regexp {^spare_g[0-9]+_([a-z0-9]+)_} [$inst getName] -> kind
    dict incr counts $kind
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict for {kind entry} $kinds {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != [lindex $entry 1]} {
      puts "spare_reach: FAIL, group $group holds $have $kind against [lindex $entry 1]"
      incr failures
    }
  }
  lappend centres [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
if {[llength $centres] == 0} {
  puts "spare_reach: FAIL, no spare group"
  exit 1
}

# Hold the groups to the stage's list, so that a missing or displaced group fails
if {![info exists ::env(SPARE_GROUPS)] || ![file exists $::env(SPARE_GROUPS)]} {
  puts "spare_reach: FAIL, no group list (SPARE_GROUPS)"
  exit 1
}
set handle [open $::env(SPARE_GROUPS)]
set listed 0
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] < 8} {
    puts "spare_reach: FAIL, $::env(SPARE_GROUPS) has a short line: $line"
    incr failures
    continue
  }
  incr listed
  lassign $fields group
  set x [expr {[lindex $fields 6] * $dbu}]
  set y [expr {[lindex $fields 7] * $dbu}]
  set found [lsearch -index 0 -inline $centres $group]
  if {$found eq ""} {
    puts "spare_reach: FAIL, group $group of the list has no spare in the database"
    incr failures
    continue
  }
  set gap [expr {(abs([lindex $found 1] - $x) + abs([lindex $found 2] - $y)) / $dbu}]
  if {$gap > $group_spread_um} {
    puts [format "spare_reach: FAIL, group %s stands %.1f um from its centre" $group $gap]
    incr failures
  }
}
close $handle
if {$listed != [llength $centres]} {
  puts "spare_reach: FAIL, the list holds $listed groups and the database [llength $centres]"
  incr failures
}

# Measure every logic cell's distance to the nearest group centre, in x plus y
set distances {}
set farthest_cell ""
set farthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match spare_* [$inst getName]] ||
      [regexp {^sg13g2_(tiehi|tielo|antennanp)$} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach centre $centres {
    set gap [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
    if {$gap < $nearest} {
      set nearest $gap
    }
  }
  set nearest [expr {$nearest / $dbu}]
  lappend distances $nearest
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
set distances [lsort -real $distances]
set median [lindex $distances [expr {[llength $distances] / 2}]]
puts [format "spare_reach: %d groups, %d spares (%d in use), %d logic cells, median distance %.1f um, largest %.1f um at %s" \
  [llength $centres] [tcl::mathop::+ {*}[lmap {group members} $groups {llength $members}]] $used \
  [llength $distances] $median $farthest $farthest_cell]
if {$farthest > $spare_reach_um} {
  puts [format "spare_reach: FAIL, %s lies %.1f um from the nearest group" $farthest_cell $farthest]
  incr failures
}

if {$failures > 0} {
  puts "spare_reach: FAIL, $failures misses"
  exit 1
}
puts "spare_reach: PASS"
