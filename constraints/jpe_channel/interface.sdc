source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The partition's timing views are written without a driver on the clock ports,
# because write_timing_model would add its delay to every arc.
if {![info exists ::jpe_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core ring_clk}]
}
set_load 0.010 [all_outputs]

# CORE PORTS
set core_inputs [get_ports {pat_in* deskew* ld_req ld_we ld_sel* ld_addr* ld_wdata* arm start
                            bist_en bist_men* bist_we bist_re bist_cmp bist_addr* bist_bg* bist_clr mbist_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {ld_rdata* ready playing edge_out* bist_fail*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_outside [expr {0.55 * $core_period}]
set_input_delay -max $core_outside {*}[at_mean_arrival clk_core] $core_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival clk_core] $core_inputs
set_output_delay -max $core_outside {*}[at_mean_arrival clk_core] $core_outputs
set_output_delay -min 0.0 {*}[at_mean_arrival clk_core] $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in* scan_in[4]}]
set ring_outputs [get_ports {ring_out* scan_out[4]}]
set ring_outside [expr {0.55 * $ring_period}]
set_input_delay -max $ring_outside {*}[at_mean_arrival ring_clk] $ring_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival ring_clk] $ring_inputs
set_output_delay -max $ring_outside {*}[at_mean_arrival ring_clk] $ring_outputs
set_output_delay -min 0.0 {*}[at_mean_arrival ring_clk] $ring_outputs

# RESETS
set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports rst_core_n]
set_input_delay 0.0 {*}[at_mean_arrival ring_clk] [get_ports ring_rst_n]
# Raw resets pass the two-flop reset synchronizers on both edges, so they get
# a delay bound instead of a clocked check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n ring_rst_n}]
# No hold relation for an asynchronous reset.
set_false_path -hold -from [get_ports {rst_core_n ring_rst_n}]
