set core_period 8.695
set ring_period 40.0
set pattern_delay 3.5
set edge_delay 3.9
source [file join [file dirname [info script]] .. clocks.sdc]

# FUNCTIONAL MODE
# Test controls are held low in normal operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in normal operation.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST is off in normal operation.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] interface.sdc]
