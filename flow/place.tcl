# Detailed placement and repair

source [file join [file dirname [info script]] load.tcl]
load_stage 5_global_place.odb
pad_replaced_cells
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Connect the supplies of the added buffers and check them now that every cell sits on a row
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing
file mkdir $build_dir/reports
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $build_dir/reports/place_setup_paths.txt

# Summarize the worst endpoints by the units at both ends of their worst path
proc unit_of {pin} {
  set name [get_full_name $pin]
  return [expr {[string first / $name] < 0 ? "port" : [lindex [split $name /] 0]}]
}
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
puts "place: the 500 worst endpoints by units"
foreach key [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
  puts [format "  %-44s worst %7.3f ns, %3d endpoints" $key [dict get $worst $key] [dict get $count $key]]
}

save_stage 6_place.odb
