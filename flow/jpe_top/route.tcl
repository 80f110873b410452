set jpe_input 10_cts
set ::clock_tree_built 1
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set top_layer TopMetal1
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_propagated_clock [all_clocks]
set_placement_padding -global -left 1 -right 1

# OUTPUT BUFFERS
# Locked at their pins since placement and dont_touch through the repair
# after the tree (tree stage). Here repair may size them again; one that it
# resizes is freed before each legalization, so that it can move by a few
# sites, and the rest stay locked.
set output_masters [dict create]
foreach inst [$block getInsts] {
  if {[string match output* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setDoNotTouch 0
    dict set output_masters [$inst getName] [[$inst getMaster] getName]
  }
}
proc free_resized_outputs {} {
  set freed 0
  dict for {name master} $::output_masters {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] ne $master && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "Resized output buffers freed for legalization: $freed"
}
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
# The port budgets count from the register nearest the mean clock arrival
# (interface constraints), and read_sdc chooses it from the timing that it
# finds. Read before any wire, as the stage opens, that choice ignores the
# wires: on the trial top of release 1.3 it fell on a spare flop at the far end
# of a 1.3 mm clock wire, 0.44 ns behind the mean, and the route stage then
# put 181 hold buffers on the edge outputs for it. The constraints are read
# again on the wires, so that the reference is chosen on them, as at sign-off.
array unset ::clock_arrival::chosen
read_sdc $::env(JPE_ROOT)/constraints/jpe_top/flow.sdc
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
# The ring's hop from the top's stop to channel 0 runs 1.6 mm and was left
# unbuffered at 0.42 pF against the 0.3 pF limit, so long wires are split too.
repair_design -slew_margin 40 -cap_margin 50 -max_wire_length 800
# Chains of buffers that the steps so far left on the longest nets are laid
# again as the fewest that the wire needs (long_chains.tcl).
source $::env(JPE_ROOT)/flow/scripts/long_chains.tcl
global_route -start_incremental
free_resized_outputs
detailed_placement
global_route -end_incremental -congestion_report_file $::env(JPE_BUILD)/reports/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose
free_resized_outputs
detailed_placement

# An incremental route after the timing repair ran for over 18 minutes in
# the maze router without an end, where a whole new route takes half a
# minute. The design is routed again from the start instead.
global_route -congestion_iterations 50 -congestion_report_file $::env(JPE_BUILD)/reports/congestion_timing.rpt -verbose
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# ANTENNAS
# Two nets on long Metal2 runs in the west strip kept their violations after
# three rounds with a margin of 10. The partition inputs count the
# partition's own metal on their nets (partition_antennas.tcl).
source $::env(JPE_ROOT)/flow/scripts/partition_antennas.tcl
partition_gate_areas partial
repair_antennas $diode -iterations 5 -ratio_margin 30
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
  repair_antennas $diode -ratio_margin 30
  filler_placement $fill_cells
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(JPE_BUILD)/reports/antennas.txt
partition_gate_areas true

# REPORTS
global_connect
check_placement -verbose
report_design_area
write_db $::env(JPE_BUILD)/11_route.odb
