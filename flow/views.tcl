# Hand-off views

source [file join [file dirname [info script]] load.tcl]
set views_dir $::env(VIEWS_DIR)
set views_db $::env(VIEWS_DB)
set step $::env(VIEWS_STEP)

# Take the cell timing and the extraction rules from the updated kit when one is given
#
# The LEFs and the SRAM views stay the installed kit's. The layer RC of the kit is not read, because every net of the
# views is timed on its extracted parasitics.
set cell_lib_dir $platform_dir/lib
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set cell_lib_dir $::env(KIT_DIR)/lib
  set rcx_rules $::env(KIT_DIR)/IHP_rcx_patterns.rules
}
puts "views: cell Liberty from $cell_lib_dir"

proc read_libraries {} {
  global cell_lib_dir sram_dir sram_names
  define_corners slow fast
  read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach name $sram_names {
    read_liberty -corner slow $sram_dir/lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${name}_fast_1p32V_m55C.lib
  }
}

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
    read_db $views_db
    define_process_corner -ext_model_index 0 nominal
    puts "views: extraction rules $rcx_rules"
    extract_parasitics -ext_model_file $rcx_rules

    # Write the typical corner unscaled, then scale against nominal as the flow's own extraction does
    write_spef $views_dir/fpr_engine_typ.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $views_dir/fpr_engine_slow.spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef $views_dir/fpr_engine_fast.spef
  }

  sdc {
    read_libraries
    read_db $views_db
    foreach corner {slow fast} {
      read_spef -corner $corner $views_dir/fpr_engine_$corner.spef
    }
    read_functional_constraints

    # Write the constraints as the session holds them, since the sources need the sign-off command's SDC procedures to set the budgets
    write_sdc -no_timestamp $views_dir/fpr_engine.sdc
  }

  netlist {
    read_db $views_db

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
    read_libraries
    read_db $views_db
    read_sdc $views_dir/fpr_engine.sdc
    set block [ord::get_db_block]

    # Mark the clock ports
    set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {
      lmap source [get_property $clock sources] {get_full_name $source}
    }]]]
    foreach name $clock_ports {
      [$block findBTerm $name] setSigType CLOCK
    }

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

    # Collect the antenna figures of the cell pins from the kit's LEFs
    #
    # A cell pin that gives its area on several layers gives the same area on each, so the largest is kept.
    set figures [dict create]
    set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
    foreach name $sram_names {
      lappend cell_lefs $sram_dir/lef/$name.lef
    }
    foreach file $cell_lefs {
      set channel [open $file]
      set cell ""
      set pin ""
      while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
          set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
          set pin $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
          set pin ""
        } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
          if {![dict exists $figures $cell $pin $kind] || [dict get $figures $cell $pin $kind] < $area} {
            dict set figures $cell $pin $kind $area
          }
        }
      }
      close $channel
    }

    # Sum the gate and diffusion areas on the net of every signal pin
    #
    # The antenna diodes count as diffusion. A cell pin on a port net without its figure stops the step, since the
    # port's figure would come out short.
    set antenna [dict create]
    foreach term [$block getBTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      set areas [dict create GATE 0.0 DIFF 0.0]
      set net [$term getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          set cell [[$iterm getInst] getMaster]
          set pin [$iterm getMTerm]
          set kinds [expr {[dict exists $figures [$cell getName] [$pin getName]] ?
            [dict get $figures [$cell getName] [$pin getName]] : {}}]
          if {![dict size $kinds] && [$pin getSigType] ni {POWER GROUND}} {
            error "views: [$cell getName] pin [$pin getName] on port [$term getName] has no antenna figure in the kit"
          }
          dict for {kind area} $kinds {
            dict set areas $kind [expr {[dict get $areas $kind] + $area}]
          }
        }
      }
      set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
      dict set antenna [$term getName] [list [dict get $areas GATE] [dict get $areas DIFF] $layer]
    }

    # Add the figures to the abstract after each pin's USE line
    set channel [open $views_dir/fpr_engine.lef]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set written {}
    set pin ""
    foreach line $lines {
      lappend written $line
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin] || ![regexp {^\s*USE\s} $line] || ![dict exists $antenna $pin]} {
        continue
      }
      lassign [dict get $antenna $pin] gate diffusion layer
      if {$gate > 0} {
        lappend written [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
      }
      if {$diffusion > 0} {
        lappend written [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $layer]
      }
    }
    set channel [open $views_dir/fpr_engine.lef w]
    puts $channel [join $written \n]
    close $channel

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

    # Check the clock ports' use and every signal pin's antenna figure in the written text
    set channel [open $views_dir/fpr_engine.lef]
    set found [dict create]
    set pin ""
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set found $pin {}
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*(DIRECTION|USE|ANTENNA\w+)\s+(\S+)} $line -> key value]} {
        dict set found $pin $key $value
      }
    }
    close $channel
    set pins_with_figures 0
    foreach term [$block getBTerms] {
      set name [$term getName]
      set lef_pin [dict get $found $name]
      set use [dict get $lef_pin USE]
      if {($name in $clock_ports) != ($use eq "CLOCK")} {
        error "views: pin $name is USE $use in the abstract"
      }
      if {$use in {POWER GROUND}} {
        continue
      }
      set kind [dict get {INPUT ANTENNAGATEAREA OUTPUT ANTENNADIFFAREA} [dict get $lef_pin DIRECTION]]
      if {![dict exists $lef_pin $kind] || [dict get $lef_pin $kind] <= 0} {
        error "views: pin $name has no $kind in the abstract"
      }
      incr pins_with_figures
    }
    puts "views: clock ports [join $clock_ports {, }] are USE CLOCK, and $pins_with_figures signal pins carry their\
      gate or diffusion area"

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
    read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
    foreach name $sram_names {
      read_liberty $sram_dir/lib/${name}_$sram_corner.lib
    }
    read_db $views_db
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

    # Find the mean clock arrival with the port driving cells back in place
    #
    # The netlist SDC's reference pins see the clock through the driving cell of the clock port, and the model SDC
    # keeps that driving cell, so the arrival that replaces them is measured with it.
    set channel [open $views_dir/fpr_engine.sdc]
    set lines [split [regsub -all {\\\n\s*} [read -nonewline $channel] { }] \n]
    close $channel
    foreach line [lsearch -all -inline -regexp $lines {^set_driving_cell }] {
      eval $line
    }
    set insertion [dict create]
    foreach clock [all_clocks] {
      dict set insertion [get_name $clock] [mean_clock_arrival [get_name $clock]]
    }

    # Write the model's constraints from the netlist's
    #
    # The budgets count from the mean clock arrival at the registers, which the netlist SDC names by a reference pin.
    # The model has no such pin, so every port delay moves to its clock port by the insertion delay, later for an input
    # and earlier for an output. The reset bounds ignore the clock latency, which the model's recovery arcs contain, so
    # each is shortened by the insertion delay of the clock that it reaches.
    set model [list "# fpr_engine timing model at the $corner corner, written by flow/views.tcl from fpr_engine.sdc"]
    dict for {clock delay} $insertion {
      lappend model [format "# Insertion delay of %s: %.4f ns" $clock $delay]
    }
    set delay_pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\] .*)}
    append delay_pattern { -reference_pin \[get_pins \{[^\}]*\}\](.*)$}
    set bound {^set_max_delay -ignore_clock_latency -from \[get_ports \{(\S+)\}\] (\S+)$}
    set moved 0
    set bounds 0
    foreach line $lines {
      if {[regexp $delay_pattern $line -> command direction value middle clock rest]} {
        set shift [expr {$direction eq "input" ? 1 : -1}]
        set line [format "%s %.4f %s%s" $command [expr {$value + $shift * [dict get $insertion $clock]}] $middle $rest]
        incr moved
      } elseif {[regexp $bound $line -> port value]} {
        set clock [get_name [get_property [find_timing_paths -from [get_ports $port]] endpoint_clock]]
        set line [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] %.4f" $port \
          [expr {$value - [dict get $insertion $clock]}]]
        incr bounds
      } elseif {[string match set_max_delay* $line]} {
        error "views: model constraints: no rule for $line"
      }
      if {[string match *-reference_pin* $line]} {
        error "views: model constraints: left a reference pin in: $line"
      }
      lappend model $line
    }
    set port_delays [llength [lsearch -all -regexp $lines {^set_(input|output)_delay }]]
    if {$moved == 0 || $moved != $port_delays} {
      error "views: model constraints: moved $moved of $port_delays port delays"
    }
    set channel [open $views_dir/fpr_engine_model_$corner.sdc w]
    puts $channel [join $model \n]
    close $channel
    puts "views: fpr_engine_model_$corner.sdc moves $moved port delays and $bounds reset bounds by the insertion delay\
      ([join [lmap {clock delay} $insertion {format "%s %.3f ns" $clock $delay}] {, }])"
  }

  default {
    error "views: unknown step $step"
  }
}
