# Global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 4_pdn.odb

# Spread the logic
#
# The macros take a third of the core, so the rows hold the cells at about a third of their area. A target density of
# 0.6 keeps each unit together beside its macros and pins and leaves space for the tree, the repairs and the ECO.
pad_replaced_cells
global_placement -density 0.60 -timing_driven -routability_driven

# Connect the supplies of the buffers that timing-driven placement keeps
global_connect

# Stitch the scan chains along the placement
source [file join $flow_dir stitch.tcl]

# Stop on an endpoint that no constraint reaches
set unconstrained $build_dir/reports/unconstrained.txt
file mkdir [file dirname $unconstrained]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $unconstrained
set report [open $unconstrained]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  puts $findings
  error "global_place: the constraints leave endpoints or registers untimed"
}

save_stage 5_global_place.odb
