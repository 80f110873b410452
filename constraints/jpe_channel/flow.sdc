# Layout constraints. test_mode and scan_en have no case analysis, so that shift
# paths are repaired together with the functional ones.
set core_period 8.695
set ring_period 40.0
source [file join [file dirname [info script]] .. clocks.sdc]
source [file join [file dirname [info script]] interface.sdc]

# TEST CONTROLS
# test_mode is static in every mode, and scan_en changes only at the shift
# rate, where the shift mode times it. Here both arrive with the clock, so
# that their trees are built and repaired, and get four core periods.
set_input_delay 0.0 -clock clk_core [get_ports {test_mode scan_en}]
# Static pins, given four periods for setup.
set_multicycle_path 4 -setup -from [get_ports {test_mode scan_en}]
# Hold stays at the launching edge.
set_multicycle_path 3 -hold -from [get_ports {test_mode scan_en}]
# The same four periods into the ring domain, where the crossing bound of one
# core period would otherwise apply to these pins.
set_max_delay [expr {4 * $core_period}] -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks ring_clk]
