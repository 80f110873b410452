# The core clock is set to 4 ns, far below what the design meets, so flat
# timing must fail on setup.
set core_period 4.0
set ring_period 40.0
set pattern_delay 3.5
set edge_delay 3.9
source [file join [file dirname [info script]] .. .. constraints clocks.sdc]

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] .. .. constraints jpe_top interface.sdc]
