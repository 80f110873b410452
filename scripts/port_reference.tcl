# LIBRARIES
# The partitions are timed through their Liberty views, as in the top's
# sign-off, so that only the top's own registers set the port reference.
foreach lib $::env(JPE_LIBS) {
  read_liberty $lib
}
read_liberty $::env(JPE_CHANNEL_VIEW)

# NETLIST AND PARASITICS
read_verilog $::env(JPE_TOP_NETLIST)
link_design jpe_top
read_spef $::env(JPE_TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built $::env(JPE_TREE)
read_sdc $::env(JPE_SDC)

# REFERENCE PINS
# at_mean_arrival records the register it chose for each clock.
set chosen [dict create]
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  dict lappend chosen $clock [sta::get_full_name $::clock_arrival::chosen($key)]
}
set file [open $::env(JPE_RESULT) w]
foreach clock {clk_core ring_clk} {
  set pins [lsort -unique [dict get $chosen $clock]]
  if {[llength $pins] != 1} {
    error "$clock: expected one reference register, found [llength $pins]: $pins"
  }
  puts "$clock [lindex $pins 0]"
  puts $file [list $clock [lindex $pins 0]]
}
close $file
