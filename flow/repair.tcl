# Repair on extracted parasitics

source [file join [file dirname [info script]] load.tcl]
load_stage 8_route.odb 1
set block [ord::get_db_block]
pad_replaced_cells

# Extract the routed stage
#
# Nets that run round a macro come out of extraction with two to three times their global-route capacitance, so the
# repairs of the earlier stages miss them.
set ::env(EXTRACT_STAGE) 8_route
exec openroad -no_init -no_splash -exit -threads 1 [file join $flow_dir extract.tcl] >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/8_route_slow.spef
read_spef -corner fast $build_dir/8_route_fast.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Note where every pin of every net stands
proc pin_places {} {
  set places [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName] [[$pin getInst] getLocation]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}
remove_fillers
set before [pin_places]

# Split the clock nets over the kit's fanout limit of 8
#
# The tree builder can leave a root with more children than that. Its loads are cut into groups along x, each behind
# a buffer of its own.
global_route -start_incremental
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend loads [list $x $y "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
  }
  set count [llength $loads]
  if {$count <= 8} {
    continue
  }
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
      -load_pins [lmap load $group {get_full_name [sta::find_pin [lindex $load 2]]}] -location [list $x $y] \
      -buffer_name clkbuf_split_$splits
    incr splits
  }
}
puts "repair: $splits buffers split clock nets over the fanout limit"

# Repair slew, capacitance, setup and hold
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and route those nets again
set rerouted 0
dict for {name pins} [pin_places] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "repair: $rerouted nets to route again"
global_route -end_incremental
detailed_route \
  -output_drc $build_dir/reports/repair_drc.rpt \
  -verbose 1

# Repair the antennas of the new routes
set rounds 0
while {[check_antennas] > 0} {
  if {[incr rounds] > 3} {
    error "repair: antenna violations remain after three rounds of repair"
  }
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route \
    -output_drc $build_dir/reports/repair_drc.rpt \
    -verbose 1
}

# Fill the rows with plain fill cells only
#
# Decap cells break the Metal1 spacing rule of the kit. The padding beside the cells that the kit update replaces is
# dropped first, because fill now holds that room and an ECO removes fill before it places.
set_placement_padding -masters {sg13g2_a22oi_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} -right 0
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 9_repair.odb
