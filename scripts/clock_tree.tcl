# Clock skew and insertion delay

# Bars
#
# Each macro's clock pins are hung on a point of the tree that arrives about 0.6 ns before the registers that drive
# the macro. The tree's levels are about 0.12 ns apart, so the lead is held to 0.35 to 0.85 ns at the slow corner.
set lead_min 0.35
set lead_max 0.85

source [file join [file dirname [info script]] .. flow load.tcl]

# Time the ECO database with the updated kit when KIT_DIR names it
if {[info exists ::env(KIT_DIR)]} {
  source [file join [file dirname [info script]] .. eco load.tcl]
}
foreach name {CHECK_DB SPEF_SLOW SPEF_FAST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "clock_tree: FAIL, $name names no file"
    exit 1
  }
}
set ::clock_tree_built 1
read_libraries
read_db $::env(CHECK_DB)
read_constraints
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
puts "clock_tree: [[ord::get_db_block] getName], [string map [list "[pwd]/" ""] $::env(CHECK_DB)]"

# Collect the clock pins of registers and macros, by the procedures that the clock-tree ECO also uses
source [file join [file dirname [info script]] clock_arrivals.tcl]
set sinks [clock_sink_arrivals]
set registers [dict get $sinks registers]
set unclocked [dict get $sinks unclocked]

# Leave out the spare flops, whose clock pin a tie holds low
proc tied_low {pin_name} {
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
set tied [lmap pin $unclocked {expr {[tied_low $pin] ? $pin : [continue]}}]
set unclocked [lmap pin $unclocked {expr {[tied_low $pin] ? [continue] : $pin}}]
if {[llength $tied]} {
  puts "clock_tree: [llength $tied] register clock pins held low by a tie (spare flops) left out, first [lindex $tied 0]"
}

# Report skew and insertion delay of the registers
set status 0
if {[llength $unclocked]} {
  puts "clock_tree: [llength $unclocked] register clock pins see no propagated clock, first [lindex $unclocked 0]"
  set status 1
}
foreach clock {core_clk axil_clk} {
  foreach corner {slow fast} {
    if {![dict exists $registers $clock,$corner]} {
      puts "clock_tree: FAIL, no register of $clock at the $corner corner"
      exit 1
    }
    set times [dict get $registers $clock,$corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $corner $mean
    puts [format "clock_tree: %-8s %-4s %5d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
  }
}
foreach corner {slow fast} {
  puts [format "clock_tree: axil_clk mean arrival %+.3f ns from core_clk's at the %s corner" \
    [expr {[dict get $means axil_clk $corner] - [dict get $means core_clk $corner]}] $corner]
}

# Hold each macro clock pin to its lead on the core registers
if {![dict exists $sinks macros core_clk slow]} {
  puts "clock_tree: FAIL, no macro clock pin on core_clk"
  exit 1
}
foreach corner {slow fast} {
  set leads {}
  foreach entry [macro_clock_leads $sinks $corner] {
    lassign $entry pin lead
    lappend leads $lead
    if {$corner eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
      puts [format "clock_tree: %s leads the registers by %.3f ns, outside %.2f to %.2f ns" $pin $lead $lead_min \
        $lead_max]
      set status 1
    }
  }
  puts [format "clock_tree: %d macro clock pins lead the core registers by %.3f to %.3f ns at the %s corner" \
    [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $corner]
}
if {$status} {
  puts "clock_tree: FAIL"
  exit 1
}
puts "clock_tree: PASS"
