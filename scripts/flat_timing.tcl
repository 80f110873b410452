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
foreach channel {u_ch0 u_ch1 u_ch2 u_ch3} {
  read_spef -path $channel $::env(JPE_CHANNEL_SPEF)
}
read_spef $::env(JPE_TOP_SPEF)

# CONSTRAINTS
# With a built tree the clocks are propagated before the SDC places its port
# delays at the mean register arrival.
set ::clock_tree_built $::env(JPE_TREE)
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
