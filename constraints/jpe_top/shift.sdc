# Both clocks run at the 25 MHz shift rate, and every port gets half the
# period outside.
set core_period 40.0
set ring_period 40.0
set pattern_delay 20.0
set edge_delay 20.0
source [file join [file dirname [info script]] .. clocks.sdc]

# SHIFT MODE
# test_mode bypasses the reset synchronizers for the whole scan test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]

# SCAN ENABLE
# scan_en switches between shift and capture at the shift rate, so it is a
# timed input here with half the period outside, on both clocks, because it reaches
# the scan flops of both domains.
set_input_delay -max [expr {0.5 * $core_period}] {*}[port_reference clk_core] [get_ports scan_en]
set_input_delay -min 0.0 {*}[port_reference clk_core] [get_ports scan_en]
set_input_delay -max [expr {0.5 * $ring_period}] -add_delay {*}[port_reference ring_clk] [get_ports scan_en]
set_input_delay -min 0.0 -add_delay {*}[port_reference ring_clk] [get_ports scan_en]
