# Room for the kit update's replacements

# Widths of the replacements
#
# The update bans sg13g2_a22oi_1 and the delay cells, which have no drive-2 form. An a22oi_1 becomes an a221oi_1 with
# a tie cell and a delay cell about five buf_2, so each needs a free run of row at least that wide where it stands.
set replacement_width [dict create \
  sg13g2_a22oi_1 5.76 \
  sg13g2_dlygate4sd1_1 12.0 \
  sg13g2_dlygate4sd2_1 12.0 \
  sg13g2_dlygate4sd3_1 12.0]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "density: [$block getName], [llength [$block getInsts]] instances"

# Collect the cells of every row
#
# Fill cells are left out, because an ECO removes them before it places the replacements.
set occupants [dict create]
set row_of_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_of_y [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Measure the free run around each replaced cell
set counts [dict create]
set short {}
set narrowest ""
dict for {y cells} $occupants {
  set cells [lsort -integer -index 0 $cells]
  set segments [expr {[dict exists $row_of_y $y] ? [dict get $row_of_y $y] : {}}]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    set master [[$inst getMaster] getName]
    if {![dict exists $replacement_width $master]} {
      continue
    }
    dict incr counts $master

    # Bound the run by the neighbours and by the end of the row segment that holds the cell
    set left ""
    set right ""
    foreach segment $segments {
      lassign $segment start end
      if {$x0 >= $start && $x1 <= $end} {
        set left $start
        set right $end
      }
    }
    if {$left eq ""} {
      lappend short "[$inst getName] off the rows"
      continue
    }
    if {$i > 0} {
      set left [expr {max($left, [lindex $cells [expr {$i - 1}] 1])}]
    }
    if {$i < [llength $cells] - 1} {
      set right [expr {min($right, [lindex $cells [expr {$i + 1}] 0])}]
    }
    set free [expr {double($right - $left) / $dbu}]
    set needed [dict get $replacement_width $master]
    if {$narrowest eq "" || $free - $needed < [lindex $narrowest 0]} {
      set narrowest [list [expr {$free - $needed}] [$inst getName] $free $needed]
    }
    if {$free < $needed} {
      lappend short [format "%s %.2f of %.2f um" [$inst getName] $free $needed]
    }
  }
}

# Report
dict for {master width} $replacement_width {
  set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  puts [format "density: %-22s %6d cells, each needs %5.2f um of row" $master $count $width]
}
if {$narrowest ne ""} {
  lassign $narrowest margin name free needed
  puts [format "density: narrowest run %.2f um for %.2f um at %s" $free $needed $name]
}
if {[llength $short]} {
  foreach line [lrange $short 0 19] {
    puts "density: short $line"
  }
  puts "density: FAIL, [llength $short] cells lack the room for their replacements"
  exit 1
}
puts "density: PASS, every replaced cell has the room for its replacement"
