# Libraries and design loading

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set build_dir $::env(BUILD_DIR)

# Read the slow corner for setup and the fast one for hold
proc read_libraries {} {
  global platform_dir sram_dir sram_names
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach name $sram_names {
    read_liberty -corner slow $sram_dir/lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${name}_fast_1p32V_m55C.lib
  }
}

proc read_physical {} {
  global platform_dir sram_dir sram_names
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach name $sram_names {
    read_lef $sram_dir/lef/$name.lef
  }
}

# Constraints and wire parasitics for the session
#
# A constraint that names nothing stops the stage, since it would leave its paths untimed without an error.
proc read_constraints {} {
  global platform_dir
  utl::teeStringBegin
  read_sdc constraints/fpr_engine.flow.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
    error "constraints: $line"
  }
  source $platform_dir/setRC.tcl
}

# Keep the resizer off the cells that the platform sets aside
proc set_platform_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Leave room beside the cells that the kit update replaces
#
# An sg13g2_a22oi_1 becomes an a221oi_1 with a tie cell (5.76 um against 2.88 um) and a delay cell about five buf_2
# (12 um against 3.84 or 4.32 um). Padding on the right keeps that width free, so that a replacement legalizes
# beside the cell that it replaces.
proc pad_replaced_cells {} {
  set_placement_padding -masters sg13g2_a22oi_1 -right 6
  set_placement_padding -masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} -right 17
  set_placement_padding -masters sg13g2_dlygate4sd3_1 -right 16
}

# Open the previous stage
#
# Once the clock tree is built, the constraints take the port budgets from its mean arrival.
proc load_stage {odb {tree_built 0}} {
  global build_dir
  set ::clock_tree_built $tree_built
  read_libraries
  read_db $build_dir/$odb
  read_constraints
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_platform_dont_use
}

proc save_stage {odb} {
  global build_dir
  write_db $build_dir/$odb
  puts "saved $build_dir/$odb"
}
