set core_period 8.695
set ring_period 40.0
source [file join [file dirname [info script]] .. clocks.sdc]

# FUNCTIONAL MODE
# Test controls are held low in normal operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in normal operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
