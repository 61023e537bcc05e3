# Routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] diodes.tcl]
load_stage 7_cts.odb 1
set block [ord::get_db_block]
pad_replaced_cells
file mkdir $build_dir/reports

# Reserve routing resources by layer
#
# Crowding Metal2 slows the detailed router most, so the global router leaves it the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair timing on the global routes
#
# Extraction gave two to three times the capacitance of the global routes on some nets that run round a macro, where
# weak gates then reached 2 ns of slew. So every net is held to 0.6 ns of slew here, which the sign-off constraints
# do not set, and slew, capacitance and setup are repaired with margins.
set_max_transition 0.6 [current_design]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 40
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.1

# Put an antenna diode beside each SRAM input, and legalize it with the repair's cells; the few that legalization moves
# too far from their pins get a second diode, legalized with every other cell locked
add_macro_diodes
detailed_placement
report_macro_diodes "after placing the diodes"
place_macro_diodes "after the second diodes"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas

# Route in detail
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -verbose 1

# Repair the antennas that the detailed routes leave, and route the changed nets again
set rounds 0
while {[check_antennas] > 0} {
  if {[incr rounds] > 3} {
    error "route: antenna violations remain after three rounds of repair"
  }
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1
}

# Give each SRAM input that the routes leave at risk of the antenna rule, once the macro's own wire is counted, a further
# diode beside its pin, and route its net again
mend_macro_antennas route $build_dir/reports/route_drc.rpt
check_antennas -report_file $build_dir/reports/antenna.rpt

# Fill the rows with plain fill cells only
#
# Decap cells break the Metal1 spacing rule of the kit. The padding beside the cells that the kit update replaces is
# dropped first, because fill now holds that room and an ECO removes fill before it places.
set_placement_padding -masters {sg13g2_a22oi_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} -right 0
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 8_route.odb
