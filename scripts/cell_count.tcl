# Cell count

# Read the ceiling
#
# Placed cells are held to the specification's ceiling, cells in its limits file. The synthesized netlist may hold 1.5
# times that in logic cells, which leave out buffers and tie cells as sign-off counts them.
set limits [open signoff/fpr_engine.limits.toml]
if {![regexp -line {^cells\s*=\s*([0-9]+)} [read $limits] -> ceiling]} {
  error "cell_count: the limits file gives no cells"
}
close $limits

# Count the synthesized netlist of $BUILD_DIR when no database is open
if {[ord::get_db_block] eq "NULL"} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib [glob $sram_dir/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty $lib
  }
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach lef [glob $sram_dir/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
  }
  read_verilog $::env(BUILD_DIR)/synth.v
  link_design fpr_engine
  set stage synthesized
} else {
  set stage placed
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count by kind
set kinds [dict create macro 0 register 0 clock_gate 0 buffer 0 inverter 0 tie 0 fill 0 logic 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kinds macro
    continue
  }
  if {[$master isFiller] || [string match sg13g2_decap* $name] || [string match sg13g2_fill* $name]} {
    dict incr kinds fill
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_*df* $name] || [string match sg13g2_dl\[hl\]* $name]} {
    dict incr kinds register
  } elseif {[string match sg13g2_*gcp_* $name]} {
    dict incr kinds clock_gate
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    dict incr kinds buffer
  } elseif {[string match sg13g2_inv_* $name]} {
    dict incr kinds inverter
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr kinds tie
  } else {
    dict incr kinds logic
  }
}
set cells [expr {[dict get $kinds register] + [dict get $kinds clock_gate] + [dict get $kinds buffer]
  + [dict get $kinds inverter] + [dict get $kinds tie] + [dict get $kinds logic]}]
set logic_cells [expr {$cells - [dict get $kinds buffer] - [dict get $kinds tie]}]

# Report
puts [format "cell_count: %s, %d cells, %.0f um2 (%d logic cells without buffers and ties)" $stage $cells $area $logic_cells]
dict for {kind count} $kinds {
  puts [format "cell_count:   %-10s %6d" $kind $count]
}
if {$stage eq "placed"} {
  set passed [expr {$cells <= $ceiling}]
  puts "cell_count: [expr {$passed ? "PASS" : "FAIL"}], $cells placed cells against the ceiling of $ceiling"
} else {
  set passed [expr {$logic_cells <= 1.5 * $ceiling}]
  puts "cell_count: [expr {$passed ? "PASS" : "FAIL"}], $logic_cells logic cells against [expr {int(1.5 * $ceiling)}]"
}
if {!$passed} {
  exit 1
}
