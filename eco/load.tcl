# Libraries and design loading with the updated kit

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
set eco_dir [file dirname [file normalize [info script]]]
set kit_dir [file normalize $::env(KIT_DIR)]
if {[info exists ::env(FROZEN_DIR)]} {
  set frozen_dir [file normalize $::env(FROZEN_DIR)]
}

# Check that the kit copy is complete
foreach file {lib/sg13g2_stdcell_slow_1p08V_125C.lib lib/sg13g2_stdcell_fast_1p32V_m40C.lib setRC.tcl
  IHP_rcx_patterns.rules dont_use.txt} {
  if {![file exists $kit_dir/$file]} {
    error "eco: kit copy has no $file"
  }
}
set banned_cells [split [string trim [read [open $kit_dir/dont_use.txt]]] "\n"]

# Read the updated standard-cell views with the kit's SRAM views
proc read_libraries {} {
  global kit_dir sram_dir sram_names
  define_corners slow fast
  read_liberty -corner slow $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach name $sram_names {
    read_liberty -corner slow $sram_dir/lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${name}_fast_1p32V_m55C.lib
  }
}

# Constraints and the updated layer RC
proc read_constraints {} {
  global kit_dir
  utl::teeStringBegin
  read_sdc constraints/fpr_engine.flow.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
    error "constraints: $line"
  }
  source $kit_dir/setRC.tcl
}

# Keep the resizer off the platform's cells and the banned ones
proc set_platform_dont_use {} {
  global banned_cells
  set_dont_use [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} $banned_cells]
}

# Open a database of the ECO, or the frozen final database
proc load_eco {odb} {
  set ::clock_tree_built 1
  read_libraries
  read_db $odb
  read_constraints
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_platform_dont_use

  # Reserve routing resources by layer as the frozen flow does
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
