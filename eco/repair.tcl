# Repair with the updated kit

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $eco_dir slow_drivers.tcl]
load_eco $build_dir/1_ban.odb
set block [ord::get_db_block]

# Keep each macro's clock lead inside its window
#
# The added wire capacitance delays the registers' deep branches more than the short branch of a macro, so a lead
# can grow past its bar of 0.85 ns at the slow corner. A macro whose lead is over 0.80 ns gets a drive-2 buffer in
# series on its own clock branch, which delays it by one stage.
#
# The lead is measured as the clock-tree check measures it, from the mean slow arrival at the clock pins of the core
# registers, clock gates left out.
proc hold_macro_leads {} {
  set times {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {![string match sg13g2_*lgcp* $cell] && ![string match RM_IHPSG13_* $cell]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "eco: core_clk registers at %.3f ns on average over %d clock pins" $register_arrival [llength $times]]
  set delayed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match macro_clk_* [$net getName]]} {
      continue
    }
    set loads {}
    set driver ""
    foreach pin [$net getITerms] {
      set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      if {[$pin isInputSignal]} {
        lappend loads $name
      } else {
        set driver [$pin getInst]
      }
    }
    set lead [expr {$register_arrival - [get_property [sta::find_pin [lindex $loads 0]] arrival_max_rise]}]
    puts [format "eco: %s leads the registers by %.3f ns" [lindex $loads 0] $lead]
    if {$lead <= 0.80} {
      continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name macro_clk_delay_$delayed
    incr delayed
  }
  puts "eco: $delayed macro clock branches delayed by one stage"
}

# Repair in rounds, each on the parasitics extracted with the updated rules from the routes of the one before
#
# Each step legalizes its own cells, so that every move is recorded with the reason of the step that caused it.
read_extracted 1_ban
set stage 1_ban
set max_rounds 3
set cells [snapshot]
for {set round 1} {$round <= $max_rounds} {incr round} {
  if {[report_misses "round $round, before"] == 0} {
    break
  }
  set before [pin_places]
  global_route -start_incremental

  # Estimate the changed nets from placement and keep the extracted parasitics of the others
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/${stage}_slow.spef
  read_spef -corner fast $build_dir/${stage}_fast.spef

  # Strengthen the slow drivers of the paths that miss on extraction, then repair the macro clock leads, slew,
  # capacitance and fanout, then setup, then hold
  #
  # The swaps and the moves of their legalization are recorded apart, as the ban step records its own. A cell swapped
  # in place leaves the estimator in a state that stops the next repair (EST-0104), so the parasitics are estimated and
  # read again after a swap.
  if {[strengthen_slow_drivers 0.05 0.3] > 0} {
    set swapped [record_changes setup $cells]
    legalize $cells
    set cells [record_changes setup $swapped]
    estimate_parasitics -placement
    read_spef -corner slow $build_dir/${stage}_slow.spef
    read_spef -corner fast $build_dir/${stage}_fast.spef
  }
  if {$round == 1} {
    hold_macro_leads
    legalize $cells
    set cells [record_changes setup $cells]
  }
  strengthen_macro_pins eco_$round
  repair_design -slew_margin 30 -cap_margin 30
  legalize $cells
  set cells [record_changes electrical $cells]
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  legalize $cells
  set cells [record_changes setup $cells]
  repair_timing -hold -hold_margin 0.05
  legalize $cells
  set cells [record_changes hold $cells]

  # Route the changed nets, then extract them for the next round or the last report
  route_changed $before
  set cells [record_changes antenna $cells]
  set stage 2_repair_$round
  write_db $build_dir/$stage.odb
  read_extracted $stage
}
if {$round > $max_rounds} {
  report_misses "after $max_rounds rounds"
}

# Keep the last extraction for the clock-tree check
foreach corner {slow fast} {
  file copy -force $build_dir/${stage}_$corner.spef $build_dir/9_repair_$corner.spef
}

# Fill the rows with plain fill cells only
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_changes changes_repair.tsv
save_stage 9_repair.odb
