# Banned cells of the kit update

set banned {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_a22oi_1}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "banned_cells: FAIL, no database loaded"
  exit 1
}
puts "banned_cells: [$block getName], [llength [$block getInsts]] instances"

# Count the banned instances by cell
set counts [dict create]
foreach cell $banned {
  dict set counts $cell 0
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $counts $name]} {
    dict incr counts $name
  }
}
dict for {cell count} $counts {
  puts [format "banned_cells: %-22s %6d" $cell $count]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total > 0} {
  puts "banned_cells: FAIL, $total banned instances"
  exit 1
}
puts "banned_cells: PASS, no banned instance"
