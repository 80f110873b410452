set jpe_input 3_macros
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]

source $::env(JPE_ROOT)/flow/scripts/ports.tcl

# Pins on Metal3, from y_start northwards, at a whole number of tracks apart.
proc place_column {names x y_start y_end} {
  set track 0.42
  set step [expr {max(2, int(($y_end - $y_start) / [llength $names] / $track)) * $track}]
  set y [expr {ceil($y_start / $track) * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# The west pins stay below bank 0, which stands at the north-west corner. No
# macro comes near the east edge, so the east pins take its whole height.
set height [expr {double([$die yMax]) / $dbu}]
set west_box ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$west_box eq "" || [$box xMin] < [$west_box xMin]} { set west_box $box }
}
set west_limit [expr {double([$west_box yMin]) / $dbu - 10.0}]
set east_limit [expr {$height - 10.0}]

# WEST EDGE
# Test and load ports to the south, the clock at mid-edge, the ring to the north.
set west [ports_in_order $block {
  scan_in* scan_out* test_mode scan_en
  ld_req ld_we ld_sel* ld_addr* ld_wdata* ld_rdata* arm start ready playing
  rst_core_n clk_core deskew* pat_in*
  ring_rst_n ring_clk ring_in* ring_out*
}]
place_column $west 0.0 10.0 $west_limit

# EAST EDGE
# Edges in vernier order from the south, then the BIST port and MBIST mode.
set east [ports_in_order $block {
  edge_out* bist_en bist_men* bist_we bist_re bist_cmp bist_addr* bist_bg* bist_clr bist_fail* mbist_mode
}]
place_column $east $width 10.0 $east_limit

set placed [expr {[llength $west] + [llength $east]}]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] ports"
}

write_db $::env(JPE_BUILD)/4_pins.odb
