# Scan replacement

source [file join [file dirname [info script]] load.tcl]
load_stage 2_floorplan.odb
set block [ord::get_db_block]

# Replace every flip-flop by its scan twin before the power grid, which scan_replace does not survive on this kit
scan_replace

# Find any register left without a scan twin
set plain {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isBlock] && [$inst findITerm SCE] eq "NULL"} {
    lappend plain [get_full_name $register]
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}

# Connect every scan enable to the port
set scan_enable [[$block findBTerm scan_en] getNet]
set connected 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
    incr connected
  }
}
puts "scan: $connected scan flip-flops on scan_en"

# Count the scan flip-flops of each clock domain
foreach clock {core_clk axil_clk} {
  set count 0
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    if {[[sta::sta_to_db_inst $register] findITerm SCE] ne "NULL"} {
      incr count
    }
  }
  puts "scan: $count scan flip-flops on $clock"
}

save_stage 3_scan.odb
