# Tie sharing

source [file join [file dirname [file normalize [info script]]] .. eco tie_rule.tcl]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "tie_rule: FAIL, no database loaded"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "tie_rule: [$block getName], at most $tie_fanout loads a tie, each within $tie_reach_um um"

# Read the ties that a metal change emptied, which may stay with no load
set emptied {}
if {[info exists ::env(TIE_EMPTIED)]} {
  if {![file exists $::env(TIE_EMPTIED)]} {
    puts "tie_rule: FAIL, $::env(TIE_EMPTIED) not found"
    exit 1
  }
  set handle [open $::env(TIE_EMPTIED)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend emptied $line
    }
  }
  close $handle
  puts "tie_rule: [llength $emptied] ties listed as emptied in $::env(TIE_EMPTIED)"
}
set failures 0
foreach name $emptied {
  if {[$block findInst $name] eq "NULL"} {
    puts "tie_rule: FAIL, listed tie $name is not in the database"
    incr failures
  }
}

# Measure every tie's fanout and farthest load
#
# Distances run from the tie's output pin to each load pin, in x plus y.
foreach master {sg13g2_tiehi sg13g2_tielo} {
  set ties 0
  set loads 0
  set area 0.0
  set largest 0
  set farthest 0.0
  set empty_ties 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr ties
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set net [$output getNet]
    set listed [expr {[lsearch -exact $emptied [$inst getName]] >= 0}]
    set held [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$listed && $held == 0} {
      incr empty_ties
      continue
    }
    if {$listed} {
      puts "tie_rule: FAIL, [$inst getName] is listed as emptied but holds $held loads"
      incr failures
    }
    if {$net eq "NULL"} {
      puts "tie_rule: FAIL, [$inst getName] drives no net"
      incr failures
      continue
    }
    lassign [$output getAvgXY] found x y
    set count 0
    foreach term [$net getITerms] {
      if {$term eq $output} {
        continue
      }
      incr count
      lassign [$term getAvgXY] found load_x load_y
      set gap [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
      set farthest [expr {max($farthest, $gap)}]
      if {$gap > $tie_reach_um} {
        puts [format "tie_rule: FAIL, %s reaches %s/%s over %.1f um" [$inst getName] \
          [[$term getInst] getName] [[$term getMTerm] getName] $gap]
        incr failures
      }
    }
    set count [expr {$count + [llength [$net getBTerms]]}]
    if {$count > $tie_fanout} {
      puts "tie_rule: FAIL, [$inst getName] holds $count loads"
      incr failures
    }
    if {$count == 0} {
      puts "tie_rule: FAIL, [$inst getName] holds no load"
      incr failures
    }
    incr loads $count
    set largest [expr {max($largest, $count)}]
  }
  puts [format "tie_rule: %-13s %5d ties, %5d loads, %9.1f um2, largest fanout %d, farthest load %.1f um, %d emptied" \
    $master $ties $loads $area $largest $farthest $empty_ties]
}

if {$failures > 0} {
  puts "tie_rule: FAIL, $failures misses"
  exit 1
}
puts "tie_rule: PASS"
