set jpe_input 3_macros
source $::env(JPE_ROOT)/flow/scripts/open.tcl
source $::env(JPE_ROOT)/flow/scripts/ports.tcl
source $::env(JPE_ROOT)/flow/scripts/outline.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set track 0.42

set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jpe_channel"} { lappend channels $inst }
}
set channels [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $channels]

# Height of a partition pin's centre, on the Metal3 track grid
proc pin_height {inst pin dbu track} {
  set box [[$inst findITerm $pin] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [expr {round($y / $track) * $track}]
}

# EAST EDGE
# Each channel's 44 output bits are spread evenly over the height of its
# partition, bit 0 southmost, so that the verniers' wires need no crossing.
for {set channel 0} {$channel < 4} {incr channel} {
  set box [[lindex $channels $channel] getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set pitch [expr {double([$box getDY]) / $dbu / 44}]
  for {set bit 0} {$bit < 44} {incr bit} {
    set y [expr {round(($bottom + ($bit + 0.5) * $pitch) / $track) * $track}]
    place_pin -pin_name "edge_out\[[expr {44 * $channel + $bit}]\]" -layer Metal3 \
      -location [list $width $y] -pin_size {0.8 0.2} -force_to_die_boundary
  }
}

# WEST EDGE
# Pattern bits line up with their partition's pattern pins. The clock and its
# reset enter at mid-edge, where the trunk in the west strip starts.
for {set channel 0} {$channel < 4} {incr channel} {
  set inst [lindex $channels $channel]
  for {set bit 0} {$bit < 20} {incr bit} {
    set y [pin_height $inst "pat_in\[$bit\]" $dbu $track]
    place_pin -pin_name "pat_in\[[expr {20 * $channel + $bit}]\]" -layer Metal3 \
      -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
  }
}
set middle [expr {round($height / 2 / $track) * $track}]
place_pin -pin_name clk_core -layer Metal3 -location [list 0 $middle] -pin_size {0.8 0.2} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer Metal3 -location [list 0 [expr {$middle - 4 * $track}]] \
  -pin_size {0.8 0.2} -force_to_die_boundary

# NORTH AND SOUTH EDGES
# Pins on Metal2, west to east, from the given start at a fixed pitch
proc place_row {names y x_start} {
  set pitch 2.4
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
place_row [ports_in_order $block {ring_rst_n ring_clk ring_in* ring_out*}] $height 120.0

# The channels' chains enter and leave on their partitions' west edges, so
# their top pins sit at the west end of the south edge, below the west strip,
# each chain's input beside its output. From the middle of the edge, channel
# 3's func-mode scan_out path in release 1.4 crossed 1.3 mm of strip behind
# four wire buffers. The top's own chains and the test and BIST pins stay at
# the middle, beside the MBIST controller.
set channel_chains {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend channel_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_row $channel_chains 0 [expr {round(($::west_strip - 2.4 * [llength $channel_chains]) / 2 / 0.48) * 0.48}]
set middle_pins [lmap name [ports_in_order $block {test_mode scan_en scan_in* scan_out* mbist_en mbist_done mbist_fail}] {
  if {$name in $channel_chains} continue
  set name
}]
place_row $middle_pins 0 [expr {round($width / 2 / 0.48) * 0.48}]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] ports"
}

write_db $::env(JPE_BUILD)/4_pins.odb
