set core_period 8.695
set ring_period 40.0
set pattern_delay 3.5
set edge_delay 3.9
source [file join [file dirname [info script]] .. clocks.sdc]

# MBIST MODE
# mbist_en is held high for the whole march.
set_case_analysis 1 [get_ports mbist_en]
# The march runs with the test controls low.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the march runs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
