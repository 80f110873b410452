set mode $::env(JPE_MODE)
set corner $::env(JPE_CORNER)

# LIBRARIES
# The channel is linked from its own netlist, so its Liberty view is not read.
foreach lib $::env(JPE_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(JPE_CHANNEL_NETLIST)
read_verilog $::env(JPE_TOP_NETLIST)
link_design jpe_top

# PARASITICS
# The top goes first. Each partition's port nets then join the top's net
# through the partition pin, so a net that crosses the boundary carries the
# wires of both levels. Read the other way round, the top's nets replace the
# partitions' port wires.
read_spef $::env(JPE_TOP_SPEF)
foreach channel {u_ch0 u_ch1 u_ch2 u_ch3} {
  read_spef -path $channel $::env(JPE_CHANNEL_SPEF)
}

# Drivers without parasitics must be unconnected outputs (the tree's dummy
# loads). Any other would be timed without its wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set unconnected 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "unannotated driver $name not found" }
  set net [$pin net]
  if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects [get_nets [sta::get_full_name $net]]]] > 1} {
    error "no parasitics on the net of $name"
  }
  incr unconnected
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != $unconnected} {
  error "unannotated drivers: the report lists [expr {[info exists count] ? $count : {no count}}], $unconnected parsed"
}
puts "Unannotated drivers: $unconnected, all unconnected"

# CONSTRAINTS
# With a built tree the clocks are propagated before the SDC places its port
# delays at the mean register arrival.
set ::clock_tree_built $::env(JPE_TREE)
if {$::env(JPE_REFERENCE) ne ""} {
  set file [open $::env(JPE_REFERENCE)]
  foreach line [split [string trim [read $file]] \n] {
    set ::jpe_port_reference([lindex $line 0]) [lindex $line 1]
  }
  close $file
  foreach clock {clk_core ring_clk} {
    if {![info exists ::jpe_port_reference($clock)]} { error "no port reference for $clock in $::env(JPE_REFERENCE)" }
    puts "Port reference of $clock: $::jpe_port_reference($clock)"
  }
}
read_sdc $::env(JPE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 3
report_checks -path_delay min -fields {slew cap} -digits 3
report_check_types -violators

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set verdict [expr {$setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS"}]
set line [format "%-5s %-4s %-9s  setup %8.3f ns  TNS %9.3f ns  hold %8.3f ns  TNS %9.3f ns  %s" \
  $mode $corner $::env(JPE_PARASITICS) $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
puts $line
set file [open $::env(JPE_RESULT) w]
puts $file $line
close $file
if {$verdict eq "FAIL"} {
  exit 1
}
