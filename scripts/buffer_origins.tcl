# Buffer and inverter origins

# Match the origins by name
#
# Each row gives an origin, a pattern for the last part of the instance name, and the sig type of the net on the
# cell's input. The first row that matches wins. Timing-driven global placement runs repair_design and keeps its
# buffers as place<N>, which stand in a row of their own.
set origins {
  {{clock tree}        {^clkbuf_}                                       CLOCK}
  {{clock tree}        {^clkload[0-9]+$}                                CLOCK}
  {{clock tree}        {^delaybuf_[0-9]+_}                              CLOCK}
  {{clock tree}        {^axil_delay_[0-9]+$}                            CLOCK}
  {{clock tree}        {^macro_clkbuf_[0-9]+$}                          CLOCK}
  {{macro pins}        {^macro_clk_delay_[0-9]+$}                       CLOCK}
  {{macro pins}        {^macro_(driver|output)_(eco_)?[0-9]+_[0-9]+$}   SIGNAL}
  {{hold repair}       {^hold[0-9]+$}                                   SIGNAL}
  {{placement repair}  {^place[0-9]+$}                                   SIGNAL}
  {{electrical repair} {^(wire|fanout|load_slew|max_cap|max_length)[0-9]+$} SIGNAL}
  {{setup repair}      {^(rebuffer|split|clone)[0-9]+$}                 SIGNAL}
  {{ports}             {^(input|output)[0-9]+$}                         SIGNAL}
  {{synthesis}         {^_[0-9]+_$}                                     SIGNAL}
}
set buffers [dict create]
set inverters [dict create]
foreach row $origins {
  dict set buffers [lindex $row 0] 0
  dict set inverters [lindex $row 0] 0
}

# Classify the cells
#
# The resizer puts a cell into the module of its driver (u_leakage/hold12), while the tree builder's names hold
# escaped slashes of the clock net they drive (clkbuf_0_u_leakage\/pixel_clk). So the name is cut at the last
# unescaped slash only.
set block [ord::get_db_block]
puts "buffer_origins: [$block getName], [llength [$block getInsts]] instances"
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set kind buffers
  } elseif {[string match sg13g2_inv_* $master]} {
    set kind inverters
  } else {
    continue
  }
  set name [$inst getName]
  regsub {^.*[^\\]/} $name {} leaf
  set origin ""
  foreach row $origins {
    lassign $row class pattern sig_type
    if {[regexp $pattern $leaf]} {
      set origin $class
      break
    }
  }
  if {$origin eq ""} {
    lappend unknown "$name ($master)"
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] ne $sig_type} {
    error "buffer_origins: $name ($master) is named as $origin but its input is not on a $sig_type net"
  }
  dict incr $kind $origin
}

# Stop on unknown names
if {[llength $unknown]} {
  puts "buffer_origins: [llength $unknown] cells of no known origin, such as"
  foreach cell [lrange $unknown 0 9] {
    puts "buffer_origins:   $cell"
  }
  error "buffer_origins: [llength $unknown] buffers and inverters match no origin"
}

# Report the table
puts [format "buffer_origins: %-18s %8s %9s" origin buffers inverters]
dict for {origin count} $buffers {
  puts [format "buffer_origins: %-18s %8d %9d" $origin $count [dict get $inverters $origin]]
}
puts [format "buffer_origins: %-18s %8d %9d" total [tcl::mathop::+ {*}[dict values $buffers]] \
  [tcl::mathop::+ {*}[dict values $inverters]]]
