# The first pass reads the routed database; a second pass reads the first's
# (JPE_INPUT, JPE_OUTPUT).
set jpe_input $::env(JPE_INPUT)
set jpe_output $::env(JPE_OUTPUT)
set ::clock_tree_built 1
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set top_layer TopMetal1
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_placement_padding -global -left 1 -right 1
set diode sg13g2_antennanp

# TEST CONTROLS
# test_mode and scan_en are held low here, as in the functional and MBIST
# modes. The layout SDC gives their trees four periods to the partition pins,
# which they miss by about 2.1 ns, and repair would only load those trees with
# buffers that no sign-off mode needs.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# EXTRACTED WIRES
foreach corner {slow fast} {
  read_spef -corner $corner $::env(JPE_BUILD)/${jpe_input}_$corner.spef
}

# PORT REFERENCE ON WIRES
# As in the route stage: the constraints are read again on the extracted
# wires, so that the port reference is chosen on them, as at sign-off.
array unset ::clock_arrival::chosen
read_sdc $::env(JPE_ROOT)/constraints/jpe_top/flow.sdc
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
puts "Port references: [lsort [array names ::clock_arrival::chosen]]"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end

# Cells and pin positions of each signal net, to find the nets that change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -start_incremental

# REPAIR
# The placement estimate goes under the extracted wires, so that the resizer
# estimates each net that it changes. The file is read again on top, which
# reports the nets that repair has already split pin by pin (STA-1651).
estimate_parasitics -placement
suppress_message STA 1651
foreach corner {slow fast} {
  read_spef -corner $corner $::env(JPE_BUILD)/${jpe_input}_$corner.spef
}
unsuppress_message STA 1651
# The second pass repairs timing only: the first has met the design rules on
# extracted wires, and a second design repair would only add cells to a
# count with little margin (plan, section Size).
if {$jpe_input eq "11_route"} {
  repair_design -verbose
}
# The margins are the project's targets at sign-off: setup at least +0.25 ns
# and hold at least +0.050 ns, with a little over each. repair_timing judges
# setup on its own estimate of the wires, so the paths under the margin are
# then read again on the extracted wires (setup_extracted.tcl).
repair_timing -setup -setup_margin 0.30 -repair_tns 100 -verbose
set setup_extracted_margin 0.30
source $::env(JPE_ROOT)/flow/scripts/setup_extracted.tcl
repair_timing -hold -hold_margin 0.07 -verbose

# HOLD ON EXTRACTED WIRES
# repair_timing estimates wires again as it works. On the trial top of
# release 1.3 the second pass read u_sequencer.decide_count[30] at -0.005 ns
# (fast corner) on the first pass's extracted wires, while repair_timing saw
# +0.036 ns there and changed nothing. The extracted wires are therefore read
# again, and each register data pin still under the margin gets a buffer in
# front of it, a delay cell where its setup slack allows one.
suppress_message STA 1651
foreach corner {slow fast} {
  read_spef -corner $corner $::env(JPE_BUILD)/${jpe_input}_$corner.spef
}
unsuppress_message STA 1651
set dbu [$block getDbUnitsPerMicron]
# The endpoints are listed first, since an insertion ends the paths found.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0.07 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
  lappend hold_pins [list [get_full_name $pin] [get_property $path slack]]
}
set hold_fixes 0
foreach entry $hold_pins {
  lassign $entry name slack
  set pin [sta::find_pin $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst isDoNotTouch]} continue
  set setup [get_property $pin slack_max]
  set cell [expr {$setup > 1.0 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
  lassign [$inst getLocation] x y
  set net [get_full_name [get_nets -of_objects $pin]]
  puts [format "Hold on extracted wires: %s at %.3f ns (setup %.3f ns), %s in front" $name $slack $setup $cell]
  insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_extracted -net_name hold_extracted_net
  incr hold_fixes
}
puts "Hold buffers on extracted wires: $hold_fixes"
source $::env(JPE_ROOT)/flow/scripts/series_limit.tcl
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that kept their master are locked, so that only new and resized cells
# move and the rest of the routing stays valid.
# An output buffer is locked at its pin (tree stage); one that this repair
# resized is freed, so that legalization can move it by a few sites.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match output* $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF CHANGED NETS
set pins_after [net_pins $block]
set changed 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "Nets to route again: $changed"
global_route -end_incremental -congestion_report_file $::env(JPE_BUILD)/reports/congestion_eco.rpt
set route_options [list -output_drc $::env(JPE_BUILD)/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# The partition inputs count the partition's own metal on their nets
# (partition_antennas.tcl).
source $::env(JPE_ROOT)/flow/scripts/partition_antennas.tcl
partition_gate_areas partial
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $diode -ratio_margin 30
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(JPE_BUILD)/reports/antennas_eco.txt
partition_gate_areas true

# FILL
# Decap cells in place of the wider fill cells raise Activ and Metal1 to the
# kit's density, where the plain cells (37% and 23%) left both levels short
# of its 35% minimum. Placed after the routing, they kept the kit's Metal1
# rules on the routed channel.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
write_db $::env(JPE_BUILD)/$jpe_output.odb
