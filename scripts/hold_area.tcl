# Hold-buffer area

# Bars
#
# The frozen design keeps hold buffers under 2.5% of the cell area, because the kit update rebuilds each delay cell
# from drive-2 buffers at about three times the area and must stay under the specification's 8%. HOLD_BUDGET_PCT
# names the bar that is judged, 2.5 unless set.
set target_pct 8.0
set budget_pct [expr {[info exists ::env(HOLD_BUDGET_PCT)] ? $::env(HOLD_BUDGET_PCT) : 2.5}]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "hold_area: [$block getName], [llength [$block getInsts]] instances"

# Sum the areas, taking the resizer's hold<N> instances, the clock-tree ECO's mends (hold_slow_<N> and
# hold_corner_<N>) and every delay cell as hold buffers
#
# The resizer names a hold buffer inside a module after that module (u_leakage/hold12), so only the last part of the
# name is matched. A register whose name begins with hold (hold_data) has letters after the underscore and no
# digits at the end, so it is not taken.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set delay_cell [string match sg13g2_dlygate* [$master getName]]
  if {$delay_cell || [regexp {^hold(_(slow|corner)_)?[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    if {$delay_cell} {
      incr delay_count
    }
  }
}

# Report against both bars
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
puts [format "hold_area: %d hold buffers (%d delay cells), %.0f um2 of %.0f um2 of cells, %.2f%%" \
  $hold_count $delay_count $hold_area $cell_area $share]
puts [format "hold_area: target %.1f%%, budget judged here %.1f%%" $target_pct $budget_pct]
if {$share > $budget_pct} {
  puts "hold_area: FAIL"
  exit 1
}
puts "hold_area: PASS"
