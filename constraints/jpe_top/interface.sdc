source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The block's timing views are written without a driver on the clock ports,
# because write_timing_model would add its delay to every arc.
if {![info exists ::jpe_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core ring_clk}]
}
set_load 0.020 [all_outputs]

# PORT REFERENCE
# Port delays count from the top's register nearest the mean clock arrival.
# Flat timing also sees the partitions' registers, which would move the mean,
# so it names the top's own register in ::jpe_port_reference.
proc port_reference {clock} {
  if {[info exists ::jpe_port_reference($clock)]} {
    return [list -clock $clock -reference_pin [sta::find_pin $::jpe_port_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}

# PATTERN INPUT AND EDGE OUTPUT
set_input_delay -max $pattern_delay {*}[port_reference clk_core] [get_ports pat_in*]
set_input_delay -min 0.0 {*}[port_reference clk_core] [get_ports pat_in*]
set_output_delay -max $edge_delay {*}[port_reference clk_core] [get_ports edge_out*]
set_output_delay -min 0.0 {*}[port_reference clk_core] [get_ports edge_out*]

# RING
set_input_delay -max 20.0 {*}[port_reference ring_clk] [get_ports ring_in*]
set_input_delay -min 0.0 {*}[port_reference ring_clk] [get_ports ring_in*]
set_output_delay -max 20.0 {*}[port_reference ring_clk] [get_ports ring_out*]
set_output_delay -min 0.0 {*}[port_reference ring_clk] [get_ports ring_out*]

# STATUS
# mbist_done and mbist_fail are registered and read by the tester long after the
# march ends, so half a core period outside is ample.
set status_outside [expr {0.5 * $core_period}]
set_output_delay -max $status_outside {*}[port_reference clk_core] [get_ports {mbist_done mbist_fail}]
set_output_delay -min 0.0 {*}[port_reference clk_core] [get_ports {mbist_done mbist_fail}]

# SCAN PORTS
# Chains are timed in every mode with half the period outside. Bit 5c+4 of a
# channel and bit 22 shift on ring_clk, every other bit on clk_core.
set ring_chains {4 9 14 19 22}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 23} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_scan_in [get_ports "scan_in\[$bit\]"]
    lappend ring_scan_out [get_ports "scan_out\[$bit\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
  }
}
set_input_delay -max [expr {0.5 * $core_period}] {*}[port_reference clk_core] $core_scan_in
set_input_delay -min 0.0 {*}[port_reference clk_core] $core_scan_in
set_output_delay -max [expr {0.5 * $core_period}] {*}[port_reference clk_core] $core_scan_out
set_output_delay -min 0.0 {*}[port_reference clk_core] $core_scan_out
set_input_delay -max [expr {0.5 * $ring_period}] {*}[port_reference ring_clk] $ring_scan_in
set_input_delay -min 0.0 {*}[port_reference ring_clk] $ring_scan_in
set_output_delay -max [expr {0.5 * $ring_period}] {*}[port_reference ring_clk] $ring_scan_out
set_output_delay -min 0.0 {*}[port_reference ring_clk] $ring_scan_out

# ASYNCHRONOUS INPUTS
set_input_delay 0.0 {*}[port_reference clk_core] [get_ports {rst_core_n mbist_en}]
set_input_delay 0.0 {*}[port_reference ring_clk] [get_ports ring_rst_n]
# Raw resets and mbist_en pass two-flop synchronizers inside, so they get a
# delay bound instead of a clocked check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n ring_rst_n mbist_en}]
# No hold relation for an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n ring_rst_n mbist_en}]
