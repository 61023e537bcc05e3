# Room for the replaced cells after routing

# Free run of row that each replacement needs, in um
set room_widths [dict create \
  sg13g2_a22oi_1 5.76 \
  sg13g2_dlygate4sd1_1 12.0 \
  sg13g2_dlygate4sd2_1 12.0 \
  sg13g2_dlygate4sd3_1 12.0]

# List the replaced cells whose free run is shorter than their replacement
#
# The run is taken as the density check takes it, from the left neighbour's right edge to the right neighbour's left
# edge within the row segment, with fill left out. Each entry holds the instance, its run, the run that it needs and
# the right end of its row segment, all in database units.
proc short_runs {} {
  global room_widths
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Collect the row segments and the cells of every row
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  # Measure the run around every replaced cell
  set short {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] x0 x1 inst
      set master [[$inst getMaster] getName]
      if {![dict exists $room_widths $master]} {
        continue
      }
      set needed [expr {round([dict get $room_widths $master] * $dbu)}]

      # Find the row segment that holds the cell
      set left ""
      set right $x1
      if {[dict exists $segments $y]} {
        foreach segment [dict get $segments $y] {
          lassign $segment start end
          if {$x0 >= $start && $x1 <= $end} {
            set left $start
            set right $end
          }
        }
      }
      if {$left eq ""} {
        lappend short [list $inst 0 $needed $x1]
        continue
      }
      set end $right

      # Bound the run by the neighbours
      if {$i > 0} {
        set left [expr {max($left, [lindex $cells [expr {$i - 1}] 1])}]
      }
      if {$i < $count - 1} {
        set right [expr {min($right, [lindex $cells [expr {$i + 1}] 0])}]
      }
      if {$right - $left < $needed} {
        lappend short [list $inst [expr {$right - $left}] $needed $end]
      }
    }
  }
  return $short
}

# Make room for every replaced cell that lacks it
#
# Call this on a routed database after the last detailed placement, with the fill removed and the padding of
# pad_replaced_cells set. It returns the names of the instances that moved, whose nets must be routed again. The
# padding that it adds stays set on its cells for the rest of the session.
proc make_room {{max_rounds 3}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Note where every instance stands
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places $inst [list {*}[$inst getLocation] [$inst getOrient]]
  }

  for {set round 1} {$round <= $max_rounds} {incr round} {
    set short [short_runs]
    puts "room: round $round, [llength $short] replaced cells short of room"
    if {[llength $short] == 0} {
      break
    }

    # Pad both sides of a cell whose right padding runs past the end of its row segment
    #
    # The placer accepts padding over sites without a row, so a padded cell can stand against the end of a segment with
    # its room outside. Padding as wide on the left keeps the room wherever the cell lands, and a cell still short after
    # a round gets it too.
    foreach entry $short {
      lassign $entry inst free needed end
      set box [$inst getBBox]
      set sites [expr {($needed - [$box getDX] + $site_width - 1) / $site_width}]
      puts [format "room: %s (%s) has %.2f of %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($free) / $dbu}] [expr {double($needed) / $dbu}]]
      if {[$box xMax] + $sites * $site_width > $end || $round > 1} {
        set_placement_padding -instances [$inst getName] -left $sites -right $sites
      }
    }

    # Legalize with the padding
    #
    # Antenna repair after detailed routing picks a diode's site beside its gate by checking only the outlines of the
    # cells there, not their padding, so a diode can stand inside it. The diodes are placed cells afterwards, so this
    # moves them out.
    detailed_placement
  }

  # Report what moved and how far
  set moved {}
  set farthest 0
  dict for {inst place} $places {
    lassign $place x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x == $x && $new_y == $y && [$inst getOrient] eq $orient} {
      continue
    }
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    puts [format "room: moved %s (%s) by %.2f um in x and %.2f um in y" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($new_x - $x) / $dbu}] [expr {double($new_y - $y) / $dbu}]]
    lappend moved [$inst getName]
  }
  puts [format "room: %d instances moved, the farthest by %.2f um" [llength $moved] $farthest]

  # Report the cells still short
  set short [short_runs]
  foreach entry $short {
    lassign $entry inst free needed
    puts [format "room: %s still has %.2f of %.2f um" [$inst getName] [expr {double($free) / $dbu}] \
      [expr {double($needed) / $dbu}]]
  }
  if {[llength $short]} {
    puts "room: [llength $short] replaced cells still lack room after $max_rounds rounds"
  }
  return $moved
}
