# Scan chain stitching
#
# Chains 0 to 6 take the core_clk registers and chain 7 the axil_clk registers, so no chain mixes the domains. Each
# domain is ordered along a serpentine of horizontal bands across the placement and cut into chains of equal length.

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set band_height 60.0

# Collect the scan flip-flops of each domain
set domains {}
set domain_of [dict create]
foreach clock {core_clk axil_clk} {
  set members {}
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $domain_of [$inst getName]]} {
      error "stitch: [$inst getName] is clocked by both domains"
    }
    dict set domain_of [$inst getName] $clock
    lappend members $inst
  }
  dict set domains $clock $members
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of [$inst getName]]} {
    error "stitch: [$inst getName] belongs to no clock domain"
  }
}

# Order a domain along the bands, left to right in even bands and right to left in odd ones
proc serpentine {instances} {
  global core_box band_height
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core_box yMin]) / ($band_height * 1e3))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Cut the core domain into seven chains
set core_order [serpentine [dict get $domains core_clk]]
set chains {}
set core_count [llength $core_order]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last [expr {($chain + 1) * $core_count / 7 - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine [dict get $domains axil_clk]]

# Keep every reset synchronizer stage off the end of a chain, where a first stage would drive the port directly. The
# sequencer's control-reset synchronizer takes the reset as data, so it is found by name.
set raw_resets [lmap port {core_rst_n axil_rst_n} {[$block findBTerm $port] getNet}]
proc on_raw_reset {inst} {
  global raw_resets
  return [expr {[[$inst findITerm RESET_B] getNet] in $raw_resets
                || [string match "*control_sync*" [$inst getName]] || [string match "*control_run*" [$inst getName]]}]
}
set chains [lmap members $chains {
  set position [expr {[llength $members] - 1}]
  while {[on_raw_reset [lindex $members $position]]} {
    incr position -1
  }
  concat [lreplace $members $position $position] [list [lindex $members $position]]
}]

# Link each chain from its scan_in port through every register to its scan_out port
proc net_of_port {port} {
  set term [[ord::get_db_block] findBTerm $port]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $term connect $net
  }
  return $net
}
set listing [open $build_dir/scan_chains.txt w]
set index 0
foreach members $chains {
  set net [net_of_port "scan_in\[$index\]"]
  set length 0.0
  set previous ""
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    if {$previous ne ""} {
      lassign [$inst getLocation] x y
      lassign [$previous getLocation] previous_x previous_y
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $inst
    puts $listing "$index [$inst getName]"
  }

  # Drop the constant that the RTL drives on the scan output
  set port [$block findBTerm "scan_out\[$index\]"]
  set constant [$port getNet]
  if {$constant ne "NULL"} {
    foreach pin [$constant getITerms] {
      set tie [$pin getInst]
      $pin disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $port disconnect
    odb::dbNet_destroy $constant
  }
  $port connect $net
  puts [format "stitch: chain %d on %s, %d registers, %.0f um between them" $index \
    [dict get $domain_of [[lindex $members 0] getName]] [llength $members] [expr {$length / 1e3}]]
  incr index
}
close $listing
