set jpe_input 10_cts
set ::clock_tree_built 1
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_propagated_clock [all_clocks]
set_placement_padding -global -left 1 -right 1
set diode sg13g2_antennanp

# GLOBAL ROUTE
# Metal2 carries most pin access, so it is derated hardest. This halves the
# detailed routing time against a flat derating.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -congestion_iterations 50 -congestion_report_file $::env(JPE_BUILD)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# PORT REFERENCE ON WIRES
# The port budgets count from the register nearest the mean clock arrival,
# and read_sdc chooses it from the timing that it finds. The constraints are
# read again once wires exist, so that the choice is made on them, as at
# sign-off, and not on the tree's estimate.
array unset ::clock_arrival::chosen
read_sdc $::env(JPE_ROOT)/constraints/$::env(JPE_LEVEL)/flow.sdc
set_propagated_clock [all_clocks]
puts "Port references: [lsort [array names ::clock_arrival::chosen]]"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# REPAIR ON GLOBAL ROUTES
# Cells that repair moves are routed again incrementally. Extracted wires
# came out up to 40% heavier than their global-route estimate (SRAM outputs
# at 89 fF against the 64 fF limit), so slew, capacitance and setup keep a
# margin here.
repair_design -slew_margin 40 -cap_margin 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(JPE_BUILD)/reports/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(JPE_BUILD)/reports/congestion_timing.rpt
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# ANTENNAS
repair_antennas $diode -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(JPE_BUILD)/reports/antennas_global.txt

# FILL
# Plain fill while routing. With decap cells in the rows the top's detailed
# route took 36 minutes against 6. The ECO stage replaces all fill with
# decaps after its own route.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
set route_options [list -output_drc $::env(JPE_BUILD)/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Each round of diodes costs another pass of the router, and on routed wires
# the repair takes one iteration.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $diode -ratio_margin 10
  filler_placement $fill_cells
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(JPE_BUILD)/reports/antennas.txt

# REPORTS
global_connect
check_placement -verbose
report_design_area
write_db $::env(JPE_BUILD)/11_route.odb
