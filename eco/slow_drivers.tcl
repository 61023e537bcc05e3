# Stronger drivers for slow stages of the paths that miss setup on extraction
#
# The resizer estimates every net that it changes from placement. On nets that run long or round a macro, that
# estimate can be half the extracted load, so a round of repair_timing can take a path for mended that the next
# extraction still finds short: on the kit-update ECO of the control-reset layout, one path of the leakage estimator
# read +0.23 ns after the resizer's change on its estimate and -0.29 ns on the next extraction, and the resizer then saw
# no miss in its later rounds. This step runs while the extracted parasitics are loaded, before the resizer. On each
# path to an endpoint with less than the given setup slack at the slow corner, every combinational cell whose output
# slew exceeds the given bound takes the next stronger cell of its kind (the same name with a larger drive suffix) that
# the kit has and allows. A changed cell's nets keep their extracted parasitics until the next extraction.

proc strengthen_slow_drivers {slack_bound slew_bound} {
  global banned_cells
  set db [ord::get_db]
  set avoided [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} $banned_cells]
  set swaps [dict create]
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $slack_bound]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] != 1} {
        continue
      }
      set name [get_full_name $cells]
      if {[dict exists $swaps $name]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cells]
      if {$inst eq "NULL" || $inst eq ""} {
        error "eco: slow drivers: no instance $name in the database"
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
      }
      if {[get_property $pin slew_max] <= $slew_bound} {
        continue
      }
      if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> kind drive]} {
        continue
      }
      foreach stronger {2 4 8 16} {
        set candidate ${kind}_$stronger
        if {$stronger > $drive && $candidate ni $avoided && [$db findMaster $candidate] ne "NULL"} {
          dict set swaps $name [list $inst [$master getName] $candidate [get_property $pin slew_max]]
          break
        }
      }
    }
  }
  dict for {name swap} $swaps {
    lassign $swap inst old new slew
    $inst swapMaster [$db findMaster $new]
    puts [format "eco: slow drivers: %s %s to %s (output slew %.3f ns)" $name $old $new $slew]
  }
  puts "eco: slow drivers: [dict size $swaps] cells made stronger on [llength $paths] paths under $slack_bound ns"
  return [dict size $swaps]
}
