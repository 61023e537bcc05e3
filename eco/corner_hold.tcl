# Hold at one corner alone, as sign-off times it
#
# The clock-tree ECO repairs with the slow and fast corners loaded in one session. There the input budgets of the
# fast corner count from a clock arrival 2.9 ps later than with the fast corner alone (run record r20), so the repair
# reads input-port hold that much better than sign-off does, and it does not time the typical corner at all. This session loads one corner, the database of a repair round and that round's extraction, reads the flow
# constraints after the parasitics, and lists every endpoint whose hold slack lies under the given floor, with its
# slack in ns. The list ends with a line that gives the count and the worst slack, so that a list cut short is seen.

source [file join [file dirname [file normalize [info script]]] load.tcl]
set corner $::env(CORNER_HOLD_CORNER)
set floor $::env(CORNER_HOLD_FLOOR)
set stage $::env(EXTRACT_STAGE)
set output $build_dir/${stage}_${corner}_hold.txt
file delete $output

# Read the updated cell views and the SRAM views of the one corner
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_corner sram_corner
read_liberty $kit_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $sram_names {
  read_liberty $sram_dir/lib/${name}_$sram_corner.lib
}
read_db $build_dir/$stage.odb
read_spef $build_dir/${stage}_$corner.spef

# Read the constraints after the parasitics, with the tree built, as sign-off does
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# List the endpoints under the floor, each once, in name order
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $floor]
set lines [lsort [lmap path_end $ends {
  format "%s %.4f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]
}]]
set worst [expr {[sta::worst_slack_cmd min] * 1e9}]
set channel [open $output w]
foreach line $lines {
  puts $channel $line
}
puts $channel [format "end %d %.4f" [llength $lines] $worst]
close $channel
puts [format "corner_hold: %s: %d endpoints under %.3f ns of hold, worst %.4f ns" $corner [llength $lines] $floor $worst]
