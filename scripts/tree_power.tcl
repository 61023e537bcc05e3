# Clock tree power before routing

source [file join [file dirname [info script]] .. eco common.tcl]
foreach name {CHECK_DB ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "tree_power: FAIL, $name names no file"
    exit 1
  }
}
load_eco $::env(CHECK_DB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "tree_power: [string map [list "[pwd]/" ""] $::env(CHECK_DB)], placement parasitics, slow corner"

# Read the workload's activity of every pin that sign-off simulated
namespace eval ::so {}
source $::env(ACTIVITY)
if {![info exists ::so::activity(core_clk)] || ![info exists ::so::activity(axil_clk)]} {
  puts "tree_power: FAIL, $::env(ACTIVITY) holds no clock activity"
  exit 1
}

# Give each tree buffer the activity of its branch
#
# Buffers that the simulated netlist did not hold switch like the port or clock gate that heads their branch.
set block [ord::get_db_block]
set pending [lmap port {core_clk axil_clk} {list [[$block findBTerm $port] getNet] $::so::activity($port)}]
set buffers 0
while {[llength $pending]} {
  lassign [lindex $pending 0] net activity
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_1 $master]} {
      set name [string map {\\ {} / .} [$inst getName]].GCLK
      if {![info exists ::so::activity($name)]} {
        puts "tree_power: FAIL, no activity for clock gate output $name"
        exit 1
      }
      lappend pending [list [[$inst findITerm GCLK] getNet] $::so::activity($name)]
      continue
    }
    if {![string match sg13g2_buf_* $master] || [[$inst findITerm X] getNet] eq "NULL"} {
      continue
    }
    foreach name {A X} {
      sta::set_power_pin_activity [sta::find_pin [$inst getName]/$name] {*}$activity
    }
    incr buffers
    lappend pending [list [[$inst findITerm X] getNet] $activity]
  }
}
puts "tree_power: $buffers tree buffers switch with their branch"

# Report power by group
report_power -corner slow
