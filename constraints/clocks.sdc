# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# CLOCK CROSSINGS
# Core to ring crossings end in two-flop synchronizers or carry data held behind
# one, so the wire is bounded to one core period and has no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Same bound for ring to core crossings.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
