set jpe_input 8_stitch
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set_routing_layers -signal Metal2-Metal5
} else {
  set_routing_layers -signal Metal2-TopMetal1
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Port buffers isolate the pins, and repair_design then splits the scan enable
# and reset fanout that stitching and the netlist leave.
buffer_ports
repair_design

# LEGALIZATION
# Legalizing moves cells away from the SRAM pins, so repair runs again on the
# legal placement and the new buffers are legalized in turn. At the top, repair
# buffers that land over a partition must travel to the nearest strip, which
# can lie half a partition's width away.
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set displacement {500 100}
} else {
  set displacement {1300 250}
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $displacement
improve_placement
optimize_mirroring

# OUTPUT BUFFERS AT THE PINS
# improve_placement pulls an output port's buffer toward the logic that drives
# it, up to 700 um from the pin. The timing views leave out the wire between
# that buffer and the pin, which made their clock-to-output arcs up to 0.45 ns
# early, so each buffer goes back beside its pin and the long wire is driven
# from inside.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match output* [$inst getName]]} continue
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  incr moved
}
puts "Output buffers moved to their pins: $moved"

# TIE SHARING
# Ties are shared only now, because improve_placement pulls a shared tie and
# its loads far apart.
source $::env(JPE_ROOT)/flow/scripts/tie_share.tcl
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $displacement

# SETUP REPAIR
# The pattern crosses the partition from its west pins to the edge accumulator
# at the east end, and its long wires need buffers and larger drivers before
# the tree is built.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement -max_displacement $displacement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# REPORTS
# Only now is every scan pin connected, so unconstrained endpoints are real.
check_setup -verbose
report_design_area
report_tns -digits 3
report_wns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow

write_db $::env(JPE_BUILD)/9_place.odb
