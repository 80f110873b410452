set jpe_input 8_stitch
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set_routing_layers -signal Metal2-Metal5
} else {
  set_routing_layers -signal Metal2-TopMetal1
}

# SPARE CELLS AND REVISION CELLS
# Placed and fixed before any repair, so that repair and legalization work
# around them.
source $::env(JPE_ROOT)/flow/scripts/spares.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Port buffers isolate the pins. Nets of many loads, the scan enable and the
# resets among them, get balanced trees by place (fanout_trees.tcl), and
# repair_design then sizes the drivers and mends slew and capacitance.
buffer_ports
source $::env(JPE_ROOT)/flow/scripts/fanout_trees.tcl
estimate_parasitics -placement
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
# write_timing_model takes an output arc from the port buffer's own table at
# the outside load and leaves out the buffer's wire to the pin, so every
# micrometre between them makes the view early (1.1 ps/um for a buf_1 at the
# slow corner). improve_placement and each later legalization pulled the
# buffers up to 100 um into the crowded pin region. Each becomes a buf_4
# (a quarter of that slope), goes to the free sites nearest its pin and is
# locked there, so that legalization moves the other cells instead. They are
# not set dont_touch, because repair_design must still buffer their inputs.
set output_buffer sg13g2_buf_4
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}

# Sites already taken, by row
proc row_span {box} {
  set spans {}
  set index 0
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0 && [lindex $box 0] < $x1 && [lindex $box 2] > $x0} {
      lappend spans $index
    }
    incr index
  }
  return $spans
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach index [row_span $box] { dict lappend taken $index [list [lindex $box 0] [lindex $box 2]] }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach index [row_span $box] { dict lappend taken $index [list [lindex $box 0] [lindex $box 2]] }
}

set padding 1
set locked {}
set distances {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match output* [$inst getName]]} continue
  replace_cell [$inst getName] $output_buffer
  set width [[$inst getMaster] getWidth]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # Nearest free gap, over the rows within 40 um of the pin, with the global
  # padding of one site to either side
  set best {}
  set index -1
  foreach row $rows {
    incr index
    lassign $row x0 y0 x1 y1 site orient
    set row_distance [expr {$pin_y < $y0 ? $y0 - $pin_y : ($pin_y > $y1 ? $pin_y - $y1 : 0)}]
    if {$row_distance > 40000} continue
    set spans [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    set gap_start $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
      lassign $span span_start span_end
      set low [expr {$x0 + (($gap_start - $x0 + $site - 1) / $site + $padding) * $site}]
      set high [expr {$x0 + (($span_start - $x0 - $width) / $site - $padding) * $site}]
      if {$high >= $low} {
        set x [expr {$x0 + round(double($pin_x - $width / 2 - $x0) / $site) * $site}]
        set x [expr {max($low, min($high, $x))}]
        set cost [expr {abs($x + $width / 2 - $pin_x) + $row_distance}]
        if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $index] }
      }
      set gap_start [expr {max($gap_start, $span_end)}]
    }
  }
  if {$best eq {}} { error "no free site within 40 um of [$bterm getName]" }
  lassign $best cost x index
  lassign [lindex $rows $index] x0 y0 x1 y1 site orient
  $inst setOrient $orient
  $inst setLocation $x $y0
  $inst setPlacementStatus LOCKED
  dict lappend taken $index [list [expr {$x - $padding * $site}] [expr {$x + $width + $padding * $site}]]
  lappend distances [expr {$cost / double([$block getDbUnitsPerMicron])}]
  lappend locked [$inst getName]
}
puts [format "Output buffers locked at their pins: %d, %s, at most %.1f um away" [llength $locked] $output_buffer \
  [tcl::mathfunc::max 0 {*}$distances]]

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
# the tree is built. Paths lost about 0.5 ns from this estimate to the routed
# extraction in release 1.3 (0.48 ns on the channel's buffer chain, 0.546 ns
# on its whole path), so the repair aims 0.6 ns above zero while cells can
# still move.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.6 -repair_tns 100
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
