# Floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the synthesized netlist
read_libraries
read_physical
read_verilog $build_dir/synth.v
link_design fpr_engine
read_constraints

# Remove the buffers that ABC inserted, so that the cell area counts logic only
remove_buffers

# Measure the synthesized cells
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Fix the outline
#
# The die is a 1.5:1 box with a notch of half its width and height at the lower right. The core keeps a margin to
# every die edge, the notch's included, so with a die height h its area is
# (1.5h - 2 margin_x)(h - 2 margin_y) - 0.375 h^2. The height was solved at RTL freeze for 53% starting utilization
# of the frozen netlist and snapped to row pairs, and the outline does not grow after that.
set margin_x 10.08
set margin_y 11.34
set row_pair 7.56
set site_pair 0.96
set die_height [expr {187 * $row_pair}]
set die_width [expr {round(1.5 * $die_height / $site_pair) * $site_pair}]
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set core_left $margin_x
set core_right [expr {$die_width - $margin_x}]
set core_bottom $margin_y
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y + $margin_y}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)
  - ($core_right - $core_notch_x) * ($core_notch_y - $core_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2, utilization %.2f%%" \
  $die_width $die_height $notch_x $notch_y $core_area [expr {100.0 * $utilization}]]

# Create the L-shaped die and core
set die_outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_outline [list $core_left $core_bottom $core_notch_x $core_bottom $core_notch_x $core_notch_y \
  $core_right $core_notch_y $core_right $core_top $core_left $core_top]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite

# Record the synthesized cell area for the checks
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by master, in the order of their names
proc macros_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: [llength $found] instances of $master, expected $count"
  }
  return [lsort -dictionary $found]
}
lassign [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist 2] map_0 map_1
lassign [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist 2] base_0 base_1
lassign [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist 4] line_0 line_1 line_2 line_3
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [macro_size $map_0] map_width map_height
lassign [macro_size $base_0] base_width base_height
lassign [macro_size $line_0] line_width line_height

# Place the macros
#
# Every pin is on the bottom edge, so each pair stands as R0 over MX with both rows of pins facing the channel between
# them, which holds the logic of that memory. The map cache sits at the top left and the baselines at the top right,
# which leaves an open channel between them for the top-edge pins. The line buffers stand as two pairs in the left
# arm, between a strip along the left edge for the sequencer and the line assembler beside lanes 0 and 1.
#
# The baselines keep a gap to the core's right edge, so that their channel opens at both ends. With that end closed,
# the global router found no way round the lower macro for nets between the channel and the lanes below it, and
# routed them across the macro.
set halo 10.0
set base_gap 40.0
set map_channel 80.0
set base_channel 70.0
set line_channel 70.0
set sequencer_width 80.0
set map_x $core_left
set map_0_y [expr {$core_top - $halo - $map_height}]
set map_1_y [expr {$map_0_y - $map_channel - $map_height}]
set base_x [expr {$core_right - $base_width - $base_gap}]
set base_0_y [expr {$core_top - $halo - $base_height}]
set base_1_y [expr {$base_0_y - $base_channel - $base_height}]
set line_x [expr {$core_left + $sequencer_width}]
set line_3_y [expr {$core_bottom + $halo}]
set line_2_y [expr {$line_3_y + $line_height + $line_channel}]
set line_pair_gap [expr {($map_1_y - $line_2_y - $line_height - 2 * $line_height - $line_channel) / 2.0}]
set line_1_y [expr {$line_2_y + $line_height + $line_pair_gap}]
set line_0_y [expr {$line_1_y + $line_height + $line_channel}]
if {$line_pair_gap < 2 * $halo} {
  error "floorplan: the left column is [format %.1f [expr {2 * $halo - $line_pair_gap}]] um short"
}
if {$base_1_y < $core_notch_y + 2 * $halo} {
  error "floorplan: the baselines reach into the notch's rows"
}
if {$line_x + $line_width > $core_notch_x - 2 * $halo} {
  error "floorplan: the line buffers leave no room beside the notch"
}
foreach {name x y orientation} [list \
  $map_0 $map_x $map_0_y R0 \
  $map_1 $map_x $map_1_y MX \
  $base_0 $base_x $base_0_y R0 \
  $base_1 $base_x $base_1_y MX \
  $line_0 $line_x $line_0_y R0 \
  $line_1 $line_x $line_1_y MX \
  $line_2 $line_x $line_2_y R0 \
  $line_3 $line_x $line_3_y MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Keep rows away from the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins
#
# Pins stand on the edge at a fixed pitch, in the order given. The top-edge pins fill the open channel between the
# map cache and the baselines, so that none stands above a macro.
set pin_pitch 1.92
set pin_order {}
proc place_row {names layer edge start direction} {
  global pin_pitch pin_order
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set position $start
  foreach name $names {
    switch $edge {
      top {
        set location [list $position [expr {$::die_height - 0.5}]]
        set size [list $width 1.0]
      }
      left {
        set location [list 0.5 $position]
        set size [list 1.0 $width]
      }
      notch_left {
        set location [list [expr {$::notch_x - 0.5}] $position]
        set size [list 1.0 $width]
      }
      notch_top {
        set location [list $position [expr {$::notch_y + 0.5}]]
        set size [list $width 1.0]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    lappend pin_order [format "%-10s %-22s %9.2f %9.2f" $edge $name \
      [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set position [expr {$position + $direction * $pin_pitch}]
  }
  return $position
}
proc bus {name first last} {
  set bits {}
  set step [expr {$first > $last ? -1 : 1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# List the top-edge groups, map stream nearest the map cache
set map_pins [concat s_map_tvalid s_map_tready s_map_tlast s_map_tuser [bus s_map_tdata 0 63]]
set image_pins [concat m_img_tvalid m_img_tready m_img_tlast m_img_tuser [bus m_img_tdata 0 47]]
set system_pins [concat core_clk core_rst_n axil_clk axil_rst_n test_mode scan_en [bus scan_in 0 7] [bus scan_out 0 7]]
set control_pins [concat s_axil_awvalid s_axil_awready [bus s_axil_awaddr 0 11] \
  s_axil_wvalid s_axil_wready [bus s_axil_wdata 0 31] [bus s_axil_wstrb 0 3] \
  s_axil_bvalid s_axil_bready [bus s_axil_bresp 0 1] \
  s_axil_arvalid s_axil_arready [bus s_axil_araddr 0 11] \
  s_axil_rvalid s_axil_rready [bus s_axil_rdata 0 31] [bus s_axil_rresp 0 1] irq]
set groups [list $map_pins $image_pins $system_pins $control_pins]

# Spread the groups over the open channel
set open_left [expr {$map_x + $map_width + 2 * $halo}]
set open_right [expr {$base_x - 2 * $halo}]
set top_count [llength [concat {*}$groups]]
set group_gap [expr {($open_right - $open_left - ($top_count - 1) * $pin_pitch) / ([llength $groups] + 1)}]
if {$group_gap < 4 * $pin_pitch} {
  error "floorplan: the open channel holds no more than [expr {int(($open_right - $open_left) / $pin_pitch)}] pins"
}
set position [expr {round(($open_left + $group_gap) / 0.48) * 0.48}]
foreach group $groups {
  set position [place_row $group Metal4 top $position 1]
  set position [expr {round(($position - $pin_pitch + $group_gap) / 0.48) * 0.48}]
}

# Cluster the AFE pins at the notch corner, lanes 0 and 1 down its left edge and lanes 2 and 3 along its top edge
set corner_offset 12.0
set afe_left_pins [concat afe_valid afe_convert [bus afe_samples 0 1] [bus afe_sample 23 12] [bus afe_sample 11 0]]
set afe_top_pins [concat [bus afe_sample 24 35] [bus afe_sample 36 47]]
place_row $afe_left_pins Metal3 notch_left [expr {round(($notch_y - $corner_offset) / 0.42) * 0.42}] -1
place_row $afe_top_pins Metal4 notch_top [expr {round(($notch_x + $corner_offset) / 0.48) * 0.48}] 1

# Face the gate strobes to the panel driver, beside the sequencer
set gate_pins [concat gate_start gate_shift [bus gate_group_en 0 3] gate_settle_ext]
set gate_start_y [expr {round(($notch_y / 2.0 + 3 * $pin_pitch) / 0.42) * 0.42}]
place_row $gate_pins Metal3 left $gate_start_y -1

# Write the pin order
set order_file [open $build_dir/pin_order.txt w]
foreach line $pin_order {
  puts $order_file $line
}
close $order_file

# Tie constants next to their loads
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}

save_stage 2_floorplan.odb
