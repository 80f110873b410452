# Both clocks run at the 25 MHz shift rate.
set core_period 40.0
set ring_period 40.0
source [file join [file dirname [info script]] .. clocks.sdc]

# SHIFT MODE
# test_mode bypasses the reset synchronizers for the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# Chains shift on every clock edge.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
