# Hand-off views

source [file join [file dirname [info script]] load.tcl]
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

# Read the functional constraints with the clock tree built
#
# A constraint that names nothing stops the views, as it stops the flow.
proc read_functional_constraints {} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc constraints/fpr_engine.func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
    error "views: constraints: $line"
  }
  set_propagated_clock [all_clocks]
}

switch $step {
  extract {
    # Extract at the nominal corner
    #
    # Extraction drops the detailed router's patches from the database, so this session writes no database.
    read_db $build_dir/final.odb
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

    # Write the typical corner unscaled, then scale against nominal as the flow's own extraction does
    write_spef $views_dir/fpr_engine_typ.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $views_dir/fpr_engine_slow.spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef $views_dir/fpr_engine_fast.spef
  }

  sdc {
    read_libraries
    read_db $build_dir/final.odb
    foreach corner {slow fast} {
      read_spef -corner $corner $views_dir/fpr_engine_$corner.spef
    }
    read_functional_constraints

    # Write the constraints as the session holds them, since the sources need the sign-off command's SDC procedures to set the budgets
    write_sdc -no_timestamp $views_dir/fpr_engine.sdc
  }

  netlist {
    read_db $build_dir/final.odb

    # Leave out the cells that have no signal pin
    #
    # Antenna diodes stay, since LVS finds them as devices in the layout. Supply pins are left out so that the
    # netlist simulates with the kit's cell models.
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set physical {}
    dict for {name master} $masters {
      set uses [lsort -unique [lmap pin [$master getMTerms] {$pin getSigType}]]
      if {[llength [lsearch -all -inline -not -regexp $uses {^(POWER|GROUND)$}]] == 0} {
        lappend physical $name
      }
    }
    write_verilog -remove_cells $physical $views_dir/fpr_engine.v
    puts "views: left out [join $physical {, }]"
  }

  lef {
    read_db $build_dir/final.odb
    set block [ord::get_db_block]

    # Find the notch, which the floorplan blocks on every layer
    set notches [lsort -unique [lmap obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    if {[llength $notches] != 1} {
      error "views: expected one notch blockage, found [llength $notches] boxes"
    }
    lassign [lindex $notches 0] notch_x1 notch_y1 notch_x2 notch_y2
    set die [$block getDieArea]
    set die_x1 [$die xMin]
    set die_y1 [$die yMin]
    set die_x2 [$die xMax]
    set die_y2 [$die yMax]

    # Cut the die box round the notch
    set outline {}
    if {$notch_x1 > $die_x1} {
      lappend outline [list $die_x1 $die_y1 $notch_x1 $die_y2]
    }
    if {$notch_x2 < $die_x2} {
      lappend outline [list $notch_x2 $die_y1 $die_x2 $die_y2]
    }
    if {$notch_y1 > $die_y1} {
      lappend outline [list $notch_x1 $die_y1 $notch_x2 $notch_y1]
    }
    if {$notch_y2 < $die_y2} {
      lappend outline [list $notch_x1 $notch_y2 $notch_x2 $die_y2]
    }

    # Obstruct the L on every layer that the block owns and leave TopMetal2 and the notch to the chip
    #
    # The notch's blockage belongs to the polygonal die, and it is released here only because this session writes
    # no database. The OVERLAP shapes give the L outline to tools that place other blocks in the notch, because a LEF
    # size is always a box.
    set tech [ord::get_db_tech]
    foreach obstruction [$block getObstructions] {
      $obstruction setIsSystemReserved 0
      odb::dbObstruction_destroy $obstruction
    }
    set covered_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 OVERLAP}
    foreach layer $covered_layers {
      foreach box $outline {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
      }
    }
    write_abstract_lef $views_dir/fpr_engine.lef

    # Read the abstract back and check its size
    read_lef $views_dir/fpr_engine.lef
    set abstract [[ord::get_db] findMaster fpr_engine]
    if {[$abstract getWidth] != $die_x2 - $die_x1 || [$abstract getHeight] != $die_y2 - $die_y1} {
      error "views: the abstract's size differs from the die"
    }

    # Check every pin's direction and layers against the layout
    foreach term [$block getBTerms] {
      set name [$term getName]
      set pin [$abstract findMTerm $name]
      if {$pin eq "NULL"} {
        error "views: the abstract has no pin $name"
      }
      if {[$pin getIoType] ne [$term getIoType]} {
        error "views: pin $name is [$pin getIoType] in the abstract and [$term getIoType] in the layout"
      }
      set layout_layers [lsort -unique [concat {*}[lmap bpin [$term getBPins] {
        lmap box [$bpin getBoxes] {[$box getTechLayer] getName}
      }]]]
      set abstract_layers [lsort -unique [concat {*}[lmap mpin [$pin getMPins] {
        lmap box [$mpin getGeometry] {[$box getTechLayer] getName}
      }]]]
      if {$abstract_layers ne $layout_layers} {
        error "views: pin $name is on $abstract_layers in the abstract and on $layout_layers in the layout"
      }
      set allowed [expr {[$term getSigType] in {POWER GROUND} ? {TopMetal1} : {Metal2 Metal3 Metal4 Metal5}}]
      foreach layer $abstract_layers {
        if {$layer ni $allowed} {
          error "views: pin $name is on $layer"
        }
      }
    }

    # Check that exactly the L is obstructed, on the block's own layers alone
    set covered [dict create]
    foreach box [$abstract getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] > $notch_x1 && [$box xMin] < $notch_x2 && [$box yMax] > $notch_y1 && [$box yMin] < $notch_y2} {
        error "views: the abstract obstructs the notch on $layer"
      }
      dict incr covered $layer [expr {[$box getDX] * [$box getDY]}]
    }
    set area [tcl::mathop::+ {*}[lmap box $outline {
      lassign $box x1 y1 x2 y2
      expr {($x2 - $x1) * ($y2 - $y1)}
    }]]
    foreach layer $covered_layers {
      if {![dict exists $covered $layer] || [dict get $covered $layer] != $area} {
        error "views: the abstract does not obstruct exactly the L on $layer"
      }
    }
    if {[dict size $covered] != [llength $covered_layers]} {
      error "views: the abstract obstructs [lsort [dict keys $covered]]"
    }
    puts "views: abstract has [llength [$block getBTerms]] pins, supplies on TopMetal1, and the L obstructed from\
      Metal1 to TopMetal1"
  }

  timing {
    set corner $::env(VIEWS_CORNER)
    lassign [dict get {
      slow {slow_1p08V_125C slow_1p08V_125C}
      typ {typ_1p20V_25C typ_1p20V_25C}
      fast {fast_1p32V_m40C fast_1p32V_m55C}
    } $corner] cell_corner sram_corner
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
    foreach name $sram_names {
      read_liberty $sram_dir/lib/${name}_$sram_corner.lib
    }
    read_db $build_dir/final.odb
    read_spef $views_dir/fpr_engine_$corner.spef

    # Read the constraints without their port driving cells
    #
    # A driving cell adds its delay and slew to every arc of the model, the clock port's to each clock-to-output and
    # hold figure, and the chip times its own drivers again. set_drive 0 would not remove a driving cell in OpenSTA,
    # so the command is skipped while the constraints are read, and the inputs are ideal.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_functional_constraints
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    write_timing_model -library_name fpr_engine_$corner -cell_name fpr_engine $views_dir/fpr_engine_$corner.lib
  }

  default {
    error "views: unknown step $step"
  }
}
