set core_period 8.695
set ring_period 40.0
source [file join [file dirname [info script]] .. clocks.sdc]

# MBIST MODE
# The march runs with the test controls low, the same as normal operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the march runs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
