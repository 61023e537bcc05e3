# Timing of the configuration clear

# Sign-off times the clear register's path to the asynchronous pins (recovery and removal) but no path through a
# register's clear arc. This check enables those arcs and times the clear on to every core_clk register that samples a
# cleared register: setup at the slow corner, hold at the fast corner, each alone.
proc fail {message} {
  puts "clear_paths: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {CHECK_DB SPEF CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_DB SPEF} {
  if {![file isfile $::env($name)]} {
    fail "$name names no file ($::env($name))"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
set margin [expr {[info exists ::env(CLEAR_MARGIN)] ? $::env(CLEAR_MARGIN) : 0.0}]
if {![string is double -strict $margin]} {
  fail "CLEAR_MARGIN is $margin, not a number"
}
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) [file dirname [file normalize $::env(CHECK_DB)]]
}
source [file join [file dirname [info script]] .. flow load.tcl]

# Pick this corner's Liberty files, the standard cells from the kit copy when one is named
lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner] \
  cell_corner sram_corner
set cell_dir $platform_dir/lib
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set cell_dir [file normalize $::env(KIT_DIR)]/lib
}
set libraries [list $cell_dir/sg13g2_stdcell_$cell_corner.lib]
foreach name $sram_names {
  lappend libraries $sram_dir/lib/${name}_$sram_corner.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
}

# Load one corner in functional mode
puts "clear_paths: [string map [list "[pwd]/" ""] $::env(CHECK_DB)], $corner corner, standard cells from $cell_dir"
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/fpr_engine.func.sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
  fail "constraints: $line"
}
set_propagated_clock [all_clocks]
sta::set_preset_clr_arcs_enabled 1

# Find the clear register and the registers that it clears
set clear_cells [get_cells -hierarchical *config_hold_n* -filter "ref_name !~ *tie*"]
if {[llength $clear_cells] != 1} {
  fail "[llength $clear_cells] cells named config_hold_n, not one"
}
set clear_cell [lindex $clear_cells 0]
set clear_q [get_pins -of_objects $clear_cell -filter "direction == output"]
set cleared {}
foreach pin [get_pins -of_objects [get_nets -of_objects $clear_q]] {
  if {[get_property $pin direction] eq "input"} {
    lappend cleared $pin
  }
}
puts "clear_paths: [get_full_name $clear_cell] drives [llength $cleared] pins"

# Time every path through a clear arc to a core_clk register
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set ends [find_timing_paths -from $clear_cell -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set count 0
set worst ""
set worst_end ""
foreach path_end $ends {
  set pins [lmap point [get_property $path_end points] {get_property $point pin}]
  set through_clear 0
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] eq "RESET_B" && [get_property $pin direction] eq "input"} {
      set through_clear 1
    }
  }
  set clock [get_property $path_end endpoint_clock]
  if {!$through_clear || $clock eq "" || [get_name $clock] ne "core_clk"} {
    continue
  }
  incr count
  set slack [get_property $path_end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_end [get_full_name [lindex $pins end]]
    set worst_pin [lindex $pins end]
  }
}
if {$count == 0} {
  fail "no path runs from the clear register through a clear arc to a core_clk register"
}
report_checks -from $clear_cell -to $worst_pin -path_delay $side -format full_clock_expanded -fields {slew cap} \
  -digits 3
puts [format "clear_paths: %+.3f ns worst %s slack over %d core_clk endpoints, at %s" $worst $check $count $worst_end]
if {$worst < $margin} {
  fail [format "%s slack %+.3f ns under %+.3f ns" $check $worst $margin]
}
puts "clear_paths: PASS"
