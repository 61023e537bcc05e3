# Rebuilt clock tree: removal of the released hold buffers that the new tree leaves spare
#
# The area-recovered database carries the hold buffers that the frozen flow and the kit-update ECO put in for the
# released tree. The new tree clocks many of their endpoints earlier against their startpoints, so some of those
# buffers buy hold that no path needs any more, and the repair never removes a buffer (specification, section Clock
# power, subsection Hold buffers of the rebuilt tree). This step takes the database of the repair rounds
# (eco/clock.tcl) and removes them.
#
# It runs in a session of its own. In the rounds' session the router holds the routes of the rounds before: with
# the buffers removed inside its incremental mode, its handler of the net merge stopped (GRT-0703). With them
# removed just before that mode, the next incremental route crashed (signal 11). With them taken out pin by pin inside
# it, the electrical repair crashed (signal 11) on a removed pin, and once the resizer's list was renewed, the next
# incremental route crashed. Here the buffers go before the router has started, and each merged net is then marked
# for it.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] .. scripts clock_arrivals.tcl]
source_procs [file join $eco_dir clock.tcl]
set ::mended 0
set ::corner_ends {}

load_eco $build_dir/3_rounds.odb
set block [ord::get_db_block]
puts "eco: spare hold buffers: start from 3_rounds.odb"

# Take up the changes of the tree rebuild and its repair rounds
set ::changes {}
set handle [open $build_dir/changes_clock_rounds.tsv]
foreach line [split [string trim [read $handle]] \n] {
  lappend ::changes [split $line \t]
}
close $handle
set added [lmap change $::changes {expr {[lindex $change 1] eq "added" ? [lindex $change 2] : [continue]}}]

# Read the last round's extraction
proc read_stage {stage} {
  global build_dir
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/${stage}_slow.spef
  read_spef -corner fast $build_dir/${stage}_fast.spef
  read_constraints
  set_clock_wire_rc
  set_propagated_clock [all_clocks]
}
read_stage 3_rounds
set cells [snapshot]
set ::corner_ends {}
report_misses "spare hold buffers, before"
corner_hold 3_rounds
tree_misses "spare hold buffers, before"

# Hold slack through a pin, and the earliest arrival at it, for each corner
#
# The slack is read from the pin's own paths once its required times are brought up to date. A search through the
# pin (find_timing_paths -through) would serve too, but it leaves the pin constrained, and the resizer then removes
# no buffer there (RSZ-0097).
proc pin_min_figures {pin} {
  get_property $pin slack_min
  set found [dict create]
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> corner] || [string match "*clock*" [$path tag]]} {
          continue
        }
        set time [expr {[$path arrival] * 1e9}]
        set slack [expr {[$path slack] * 1e9}]
        if {![dict exists $found $corner $edge] || $time < [dict get $found $corner $edge]} {
          dict set found $corner $edge $time
        }
        if {![dict exists $found $corner slack] || $slack < [dict get $found $corner slack]} {
          dict set found $corner slack $slack
        }
      }
      $paths finish
    }
  }
  return $found
}

# Remove each released hold buffer that the new tree leaves spare
#
# A hold buffer of the released database goes when the hold slack through it, less its own delay, stays at least
# 0.085 ns at the fast corner and 0.20 ns at the slow one: 25 ps over the hold repair's margin of 0.060 ns, for the
# 2.9 ps by which this session reads input-port hold better than sign-off and for the merged net's wire, and 40 ps
# over the slow-corner floor of 0.16 ns. Each figure is read on the timing as it stands after the removals before it,
# and the buffers are taken in name order. The buffers that the rounds added are kept. The cells on either side of
# each removed buffer are noted, so that the router can be told which nets to route again.
proc remove_spare_hold {added} {
  set block [ord::get_db_block]
  set names [lsort [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[regexp {^hold[0-9]+$} [lindex [split $name /] end]] && $name ni $added ? $name : [continue]}
  }]]
  set ::beside {}
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
      continue
    }
    set before [pin_min_figures [sta::find_pin $name/A]]
    set after [pin_min_figures [sta::find_pin $name/X]]
    set spare 1
    foreach {corner floor} {fast 0.085 slow 0.20} {
      set delay 0.0
      foreach edge {rise fall} {
        if {![dict exists $before $corner $edge] || ![dict exists $after $corner $edge]} {
          set spare 0
          continue
        }
        set delay [expr {max($delay, [dict get $after $corner $edge] - [dict get $before $corner $edge])}]
      }
      if {![dict exists $after $corner slack] || [dict get $after $corner slack] - $delay < $floor} {
        set spare 0
      }
    }
    if {!$spare} {
      continue
    }
    foreach term [concat [iterms_by_name [[$inst findITerm X] getNet]] [iterms_by_name [[$inst findITerm A] getNet]]] {
      if {[$term getInst] ne $inst && ![[[$term getInst] getMaster] isBlock] && \
        ([$term isOutputSignal] || [$term getNet] eq [[$inst findITerm X] getNet])} {
        lappend ::beside [[$term getInst] getName]
      }
    }
    remove_buffers [list [sta::find_instance $name]]
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco: $removed of [llength $names] released hold buffers spare and removed"
  return $removed
}

# Mark the merged nets for the router
#
# Each cell that stood on either side of a removed buffer, and is still there, is put back where it stands. The
# router takes that as a move of the cell and routes each of its nets again.
proc mark_merged_nets {} {
  set block [ord::get_db_block]
  set marked 0
  foreach name [lsort -unique $::beside] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setLocation {*}[$inst getLocation]
      incr marked
    }
  }
  puts "eco: the nets of $marked cells beside removed hold buffers marked for the router"
}

set before [pin_places]
remove_spare_hold $added
set cells [record_changes hold $cells]
global_route -start_incremental
mark_merged_nets

# Route, extract and check, then mend what the checks find, up to two more times
#
# After the removals the timing is read again on extraction, as in the rounds: setup and hold at both corners, the
# slow corner's floor, the fast and typical corners each alone, the macro leads and the skew. Each miss is mended as
# in the rounds, and the changed nets are routed again.
set max_mends 2
for {set mend 0} {1} {incr mend} {
  route_changed $before
  set cells [record_changes antenna $cells]
  set stage 4_spare_[expr {$mend + 1}]
  write_db $build_dir/$stage.odb
  read_extracted $stage
  read_constraints
  set_clock_wire_rc
  set_propagated_clock [all_clocks]
  corner_hold $stage
  set misses [expr {[report_misses "spare hold buffers, after $stage"] + \
    [tree_misses "spare hold buffers, after $stage"]}]
  if {$misses == 0 || $mend == $max_mends} {
    break
  }
  set before [pin_places]
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/${stage}_slow.spef
  read_spef -corner fast $build_dir/${stage}_fast.spef
  repair_timing -hold -hold_margin 0.060
  mend_slow_hold 0.16
  mend_corner_hold
  legalize $cells
  set cells [record_changes hold $cells]
}

# Report the tree on the last extraction
report_tree "new tree, extracted"
foreach entry [macro_leads] {
  puts [format "eco: %s leads the registers by %.3f ns" {*}$entry]
}

# Keep the last extraction for the clock-tree check
foreach corner {slow fast} {
  file copy -force $build_dir/${stage}_$corner.spef $build_dir/9_repair_$corner.spef
}

# Fill the rows with plain fill cells only
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_changes changes_clock.tsv
save_stage 9_repair.odb
