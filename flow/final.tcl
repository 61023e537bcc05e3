# Final database

source [file join [file dirname [info script]] load.tcl]
load_stage 9_repair.odb 1
set block [ord::get_db_block]

# Connect the supplies of every cell, fill and diodes included
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check placement and antennas once more
check_placement -verbose
check_antennas

# Count what the database holds
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [$master isFiller] ? "fill" :
    [string match sg13g2_antenna* [$master getName]] ? "diode" : "cell"}]
  dict incr counts $kind
}
puts "final: [join [lmap {kind count} $counts {list $count ${kind}s}] {, }]"

# Write the database and its DEF for the stream
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "saved $build_dir/final.odb and final.def"
