# Banned cells replaced

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_eco $frozen_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: start from $frozen_dir/final.odb"

# Count the banned instances by cell
proc count_banned {label} {
  global banned_cells
  set counts [dict create]
  foreach cell $banned_cells {
    dict set counts $cell 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $counts $name]} {
      dict incr counts $name
    }
  }
  puts "eco: $label: [join [lmap {cell count} $counts {list $count $cell}] {, }]"
  return [tcl::mathop::+ {*}[dict values $counts]]
}
count_banned "banned instances at the start"

# Free the room that fill holds, and note the frozen cells and routes
remove_fillers
set frozen [snapshot]
set places [pin_places]
global_route -start_incremental

# Give every drive-1 buffer and inverter drive 2
#
# Both pairs have the same pins, so the masters are swapped in place and only the width grows, by 0.48 um.
set swaps [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2]
set resized 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $swaps $name]} {
    $inst swapMaster [$db findMaster [dict get $swaps $name]]
    incr resized
  }
}
puts "eco: $resized drive-1 buffers and inverters resized to drive 2"

# Replace each four-input AND-OR-invert gate with the five-input one, its fifth input tied low
#
# sg13g2_a221oi_1 gives Y = !(A1 A2 + B1 B2 + C1), so C1 at 0 leaves the function of sg13g2_a22oi_1. The gate keeps
# its name and place, and its tie cell goes into the room that the frozen flow kept on its right.
set wide_gate [$db findMaster sg13g2_a221oi_1]
set tie_cell [$db findMaster sg13g2_tielo]
set replaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_a22oi_1"} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets [dict create]
  foreach term {A1 A2 B1 B2 Y} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set gate [odb::dbInst_create $block $wide_gate $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$gate findITerm $term] connect $net
    }
  }
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set tie [odb::dbInst_create $block $tie_cell ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L_LO] connect $tie_net
  [$gate findITerm C1] connect $tie_net
  $tie setOrient $orient
  $tie setLocation [expr {$x + [$wide_gate getWidth]}] $y
  $tie setPlacementStatus PLACED
  incr replaced
}
puts "eco: $replaced sg13g2_a22oi_1 replaced with sg13g2_a221oi_1 and a tie cell"

# Take out the delay cells
#
# Their loads move to the net that drives them, or, where the delay cell drives a port, the port's net takes over the
# driver. Hold is repaired again with allowed cells once the parasitics are extracted. A delay cell between two ports
# becomes a drive-2 buffer instead.
set removed 0
set buffered 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate4sd* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set input_ports [llength [$input getBTerms]]
  set output_ports [llength [$output getBTerms]]
  if {$input_ports > 0 && $output_ports > 0} {
    $inst swapMaster [$db findMaster sg13g2_buf_2]
    incr buffered
    continue
  }
  if {$output_ports > 0} {
    set kept $output
    set dropped $input
  } else {
    set kept $input
    set dropped $output
  }
  odb::dbInst_destroy $inst
  foreach term [$dropped getITerms] {
    $term disconnect
    $term connect $kept
  }
  foreach port [$dropped getBTerms] {
    $port disconnect
    $port connect $kept
  }
  odb::dbNet_destroy $dropped
  incr removed
}
puts "eco: $removed delay cells taken out, $buffered replaced with drive-2 buffers"
if {[count_banned "banned instances left"] > 0} {
  error "eco: banned instances remain"
}
set after [record_changes ban $frozen]

# Legalize the changes and route the changed nets
legalize $frozen
set after [record_changes ban $after]
route_changed $places
set after [record_changes antenna $after]
global_connect
check_placement -verbose

write_changes changes_ban.tsv
save_stage 1_ban.odb
