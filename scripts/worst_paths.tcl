# Worst timing paths

# Bars
#
# A macro's clock pins are held to a lead of 0.35 to 0.85 ns on the core registers at the slow corner, as in the
# clock-tree check. A stage of the path limits it when it takes over a third of the data path's delay, and clock skew
# limits it when the clock arrives more than 0.3 ns the wrong way round at its two ends.
set lead_min 0.35
set lead_max 0.85
set share_limit [expr {1.0 / 3}]
set skew_limit 0.3
set path_count 10

proc fail {message} {
  puts "worst_paths: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {CHECK_DB SPEF CORNER MODE} {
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
set mode $::env(MODE)
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
set constraints constraints/fpr_engine.$mode.sdc
if {$mode ni {func shift} || ![file isfile $constraints]} {
  fail "MODE is $mode, and $constraints is no file"
}
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) [file dirname [file normalize $::env(CHECK_DB)]]
}
source [file join [file dirname [info script]] .. flow load.tcl]

# Pick this corner's Liberty files, the standard cells from the kit copy when one is named
#
# The fast corner of the SRAM macros is characterized at -55 C, not -40 C.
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

# Load one corner and one mode
#
# The sign-off constraints take the port budgets from the mean clock arrival, so the parasitics are read first.
puts "worst_paths: [string map [list "[pwd]/" ""] $::env(CHECK_DB)], [string map [list "[pwd]/" ""] $::env(SPEF)], $corner corner, $mode mode"
puts "worst_paths: standard cells from $cell_dir"
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_DB)
utl::teeStringBegin
read_spef $::env(SPEF)
report_parasitic_annotation
set messages [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $messages -> unannotated]} {
  fail "no parasitic annotation report"
}
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $constraints
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
  fail "constraints: $line"
}
set_propagated_clock [all_clocks]
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
puts "worst_paths: $unannotated drivers without parasitics"

# Name the unit of an instance, or of a port
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  set units {u_sequencer u_ingress u_map_cache u_leakage u_line_assembler u_register_file}
  if {[regexp {^(gen_lane\\?\[\d+\\?\]\.u_lane)/} $name -> lane]} {
    return [string map {\\ {}} $lane]
  }
  foreach unit $units {
    if {[string match $unit/* $name]} {
      return $unit
    }
  }
  return ""
}

# Name the unit of a path's end, or else of the nearest pin along the path that lies in one
proc end_unit {pins} {
  set unit [unit_of [lindex $pins 0]]
  if {$unit ne ""} {
    return $unit
  }
  foreach pin [lrange $pins 1 end] {
    set unit [unit_of $pin]
    if {$unit ni {"" port}} {
      return $unit
    }
  }
  set instance [[lindex $pins 0] instance]
  foreach instance_pin [get_pins -of_objects [get_cells [get_full_name $instance]]] {
    if {[sta::is_clock $instance_pin]} {
      return "clock tree"
    }
  }
  return "repair buffer"
}

proc is_macro {pin} {
  return [expr {![$pin is_top_level_port] && [string match RM_IHPSG13_* [[[$pin instance] cell] name]]}]
}

# Find the clock pin that launches a register's or macro's output
#
# A two-port macro has a clock for each port, so the clock whose port letter matches the output is taken.
proc launch_clock_pin {pin} {
  set clock_pins {}
  foreach other [get_pins -of_objects [get_cells [get_full_name [$pin instance]]]] {
    if {[get_property $other direction] eq "input" && [sta::is_clock $other]} {
      lappend clock_pins $other
    }
  }
  set port [get_property $pin lib_pin_name]
  foreach clock_pin $clock_pins {
    if {[string index [get_property $clock_pin lib_pin_name] 0] eq [string index $port 0]} {
      return $clock_pin
    }
  }
  return [lindex $clock_pins 0]
}

# Read the latest or earliest rising arrival of a clock at a pin
proc clock_arrival {pin clock {side max}} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [expr {[$path arrival] * 1e9}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# Split a path into its stages and judge what limits it
#
# The launch arc is a register's or macro's clock-to-output, taken from the clock's arrival at its clock pin. Clock
# arrivals count from the clock's first edge, so the launch arc is taken modulo the period. A cell arc runs from an
# input to an output of one instance, and a net arc from a driver to a load.
proc describe {path_end} {
  global share_limit skew_limit check side
  set points [get_property $path_end points]
  set pins [lmap point $points {get_property $point pin}]
  set times [lmap point $points {get_property $point arrival}]
  set start [lindex $pins 0]
  set end [lindex $pins end]
  set launch 0.0
  set skew ""
  set capture [expr {[$path_end target_clk_delay] * 1e9}]
  set clock [get_property $path_end startpoint_clock]
  if {![$start is_top_level_port] && $clock ne ""} {
    set clock_pin [launch_clock_pin $start]
    set latency [expr {$clock_pin eq "" ? "" : [clock_arrival $clock_pin [get_name $clock] $side]}]
    if {$latency ne ""} {
      set period [get_property $clock period]
      set launch [expr {fmod([lindex $times 0] - $latency, $period)}]
      set launch [expr {$launch < 0 ? $launch + $period : $launch}]
      set skew [expr {$check eq "setup" ? $latency - $capture : $capture - $latency}]
    }
  }
  set delay [expr {$launch + [lindex $times end] - [lindex $times 0]}]
  set net 0.0
  set depth 0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set from [lindex $pins [expr {$index - 1}]]
    set to [lindex $pins $index]
    set step [expr {[lindex $times $index] - [lindex $times [expr {$index - 1}]]}]
    if {![$from is_top_level_port] && ![$to is_top_level_port] && [$from instance] eq [$to instance]} {
      incr depth
    } else {
      set net [expr {$net + $step}]
    }
  }

  if {[is_macro $start] && $launch > $share_limit * $delay} {
    set limit "SRAM clock-to-output [format %.2f $launch] ns"
  } elseif {[is_macro $end]} {
    set limit "SRAM $check"
  } elseif {$skew ne "" && $skew > $skew_limit} {
    set limit "clock skew [format %.2f $skew] ns"
  } elseif {$net > $share_limit * $delay} {
    set limit "wire [format %.2f $net] of [format %.2f $delay] ns"
  } elseif {[$start is_top_level_port]} {
    set limit "input budget, logic depth $depth"
  } elseif {[$end is_top_level_port]} {
    set limit "output budget, logic depth $depth"
  } else {
    set limit "logic depth $depth cells"
  }
  return [dict create start $start end $end pins $pins depth $depth delay $delay net $net launch $launch \
    skew $skew limit $limit slack [expr {[$path_end slack] * 1e9}] role [$path_end check_role] \
    start_unit [end_unit $pins] end_unit [end_unit [lreverse $pins]]]
}

# Find the worst endpoints over every path group
proc worst_ends {count} {
  global side
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap path_end $ends {list [$path_end slack] $path_end}]]
  return [lmap item [lrange $ranked 0 [expr {$count - 1}]] {lindex $item 1}]
}

# Report the worst endpoints
set ends [worst_ends $path_count]
if {![llength $ends]} {
  fail "no $check path found"
}
puts [format "worst_paths: %d worst %s endpoints at the %s corner, %s mode" [llength $ends] $check $corner $mode]
puts [format "worst_paths: %-8s %-18s %-18s %-10s %5s %6s  %-52s %s" slack "start unit" "end unit" check depth skew \
  endpoint "startpoint, limited by"]
foreach path_end $ends {
  set path [describe $path_end]
  set skew -
  if {[dict get $path skew] ne ""} {
    set skew [format %+.3f [dict get $path skew]]
  }
  puts [format "worst_paths: %+8.3f %-18s %-18s %-10s %5d %6s  %-52s %s, %s" [dict get $path slack] \
    [dict get $path start_unit] [dict get $path end_unit] [dict get $path role] [dict get $path depth] \
    $skew [get_full_name [dict get $path end]] \
    [get_full_name [dict get $path start]] [dict get $path limit]]
}

# Report the worst path in full
set path_end [lindex $ends 0]
sta::redirect_string_begin
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -to [get_property $path_end endpoint]
set report [sta::redirect_string_end]
if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
  fail "the report of the worst path is empty"
}
puts $report

# Write the worst slack of every endpoint over its path groups when asked
if {[info exists ::env(SLACKS_OUT)] && $::env(SLACKS_OUT) ne ""} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack [get_full_name [get_property $path_end startpoint]]]
    }
  }
  if {![dict size $worst]} {
    fail "no endpoint to write to $::env(SLACKS_OUT)"
  }
  set out [open $::env(SLACKS_OUT) w]
  puts $out "# scripts/worst_paths.tcl: endpoint, worst $check slack (ns), startpoint; [string map [list "[pwd]/" ""] $::env(CHECK_DB)], [string map [list "[pwd]/" ""] $::env(SPEF)],\
    $corner, $mode, cells from $cell_dir"
  foreach name [lsort [dict keys $worst]] {
    lassign [dict get $worst $name] slack start
    puts $out [format "%s %.4f %s" $name $slack $start]
  }
  close $out
  puts "worst_paths: wrote [dict size $worst] endpoints to $::env(SLACKS_OUT)"
}

# Collect the clock pins of the core clock's registers and macros, leaving out the clock gates
set core_clock [dict get {func core_clk shift scan_clk} $mode]
set register_times {}
set macro_times [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match sg13g2_*lgcp* $cell]} {
    continue
  }
  set time [clock_arrival $pin $core_clock]
  if {$time eq ""} {
    continue
  }
  if {[string match RM_IHPSG13_* $cell]} {
    dict set macro_times [get_full_name $pin] $time
  } else {
    lappend register_times $time
  }
}
if {![llength $register_times] || ![dict size $macro_times]} {
  fail "no register or no macro clock pin on $core_clock"
}

# Report each macro's lead on the mean register arrival and its margins to the bar
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
puts [format "worst_paths: %s mean register clock arrival %.3f ns over %d registers at the %s corner" $core_clock \
  $mean [llength $register_times] $corner]
puts [format "worst_paths: %-42s %7s %8s %8s" "macro clock pin" lead "to [format %.2f $lead_min]" \
  "to [format %.2f $lead_max]"]
foreach pin [lsort [dict keys $macro_times]] {
  set lead [expr {$mean - [dict get $macro_times $pin]}]
  set low [expr {$lead - $lead_min}]
  set high [expr {$lead_max - $lead}]
  set note [expr {$corner eq "slow" && ($low < 0 || $high < 0) ? "outside the bar" : ""}]
  puts [format "worst_paths: %-42s %7.3f %+8.3f %+8.3f %s" $pin $lead $low $high $note]
}

# Trace the named endpoints' worst paths, with the size and room of every driver
#
# Room is the fill on either side of the cell in its row, which an ECO can take for a larger cell.
proc fill_rows {} {
  set rows [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    set box [$instance getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$instance getMaster] isFiller] [$instance getName]]
  }
  return [dict map {y row} $rows {lsort -integer -index 0 $row}]
}

proc room_beside {rows instance_name} {
  set instance [[ord::get_db_block] findInst $instance_name]
  if {$instance eq "NULL"} {
    set instance [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $instance_name]]
  }
  if {$instance eq "NULL"} {
    fail "no instance $instance_name in the database"
  }
  set instance_name [$instance getName]
  set box [$instance getBBox]
  set row [dict get $rows [$box yMin]]
  set index [lsearch -exact -index 3 $row $instance_name]
  set room {}
  foreach direction {-1 1} {
    set edge [expr {$direction < 0 ? [$box xMin] : [$box xMax]}]
    set free 0
    for {set next [expr {$index + $direction}]} {$next >= 0 && $next < [llength $row]} {incr next $direction} {
      lassign [lindex $row $next] x1 x2 filler
      if {!$filler || ($direction < 0 ? $x2 != $edge : $x1 != $edge)} {
        break
      }
      incr free [expr {$x2 - $x1}]
      set edge [expr {$direction < 0 ? $x1 : $x2}]
    }
    lappend room $free
  }
  return $room
}

proc family_sizes {cell} {
  if {![regexp {^(.*)_(\d+)$} $cell -> family]} {
    return {}
  }
  set sizes {}
  foreach lib_cell [get_lib_cells */${family}_*] {
    if {[regexp "^${family}_(\\d+)\$" [get_name $lib_cell] -> size]} {
      lappend sizes $size
    }
  }
  return [lsort -integer -unique $sizes]
}

if {[info exists ::env(TRACE_ENDPOINTS)] && $::env(TRACE_ENDPOINTS) ne ""} {
  if {![file isfile $::env(TRACE_ENDPOINTS)]} {
    fail "TRACE_ENDPOINTS names no file"
  }
  set handle [open $::env(TRACE_ENDPOINTS)]
  set names [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#.*)?$}]
  close $handle
  set rows [fill_rows]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set found [expr {$pin eq "" ? {} : [find_timing_paths -path_delay $side -to $pin]}]
    if {![llength $found]} {
      fail "no $check path to $name"
    }
    set path [describe [lindex $found 0]]
    puts [format "worst_paths: trace %s, slack %+.3f ns, %s, wire %.3f of %.3f ns" $name [dict get $path slack] \
      [dict get $path limit] [dict get $path net] [dict get $path delay]]
    set seen {}
    foreach pin [dict get $path pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set instance [get_full_name [$pin instance]]
      set cell [[[$pin instance] cell] name]
      set sizes [family_sizes $cell]
      set size [lindex [regexp -inline {_(\d+)$} $cell] 1]
      set larger {}
      foreach other $sizes {
        if {$other > $size} {
          lappend larger $other
        }
      }
      set master [[ord::get_db] findMaster $cell]
      set growth ""
      if {[llength $larger]} {
        set next [[ord::get_db] findMaster [regsub {_\d+$} $cell _[lindex $larger 0]]]
        set growth [format "%.2f" [expr {double([$next getWidth] - [$master getWidth]) / $dbu}]]
      }
      lassign [room_beside $rows $instance] left right
      puts [format "worst_paths:   %-50s %-24s sizes %-10s larger %-8s needs %5s um, fill %.2f left %.2f right um" \
        $instance $cell [join $sizes ,] [expr {[llength $larger] ? [join $larger ,] : "none"}] \
        [expr {$growth eq "" ? "-" : $growth}] [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
    }
  }
}

# Count the cells that the kit marks dont_use, and those of them in the clock tree
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set banned_file [file normalize $::env(KIT_DIR)]/dont_use.txt
  if {![file isfile $banned_file]} {
    fail "no $banned_file"
  }
  set handle [open $banned_file]
  set banned [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*$}]
  close $handle
  set total 0
  foreach cell $banned {
    set count 0
    set in_tree 0
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
      incr count
      foreach pin [get_pins -of_objects $instance] {
        if {[sta::is_clock $pin]} {
          incr in_tree
          break
        }
      }
    }
    incr total $count
    puts [format "worst_paths: banned %-22s %5d instances, %3d in the clock tree" $cell $count $in_tree]
  }
  puts "worst_paths: $total instances of the kit's banned cells"
}
puts "worst_paths: done"
