# The first pass reads the routed database; a second pass reads the first's
# (JPE_INPUT, JPE_OUTPUT).
set jpe_input $::env(JPE_INPUT)
set jpe_output $::env(JPE_OUTPUT)
set ::clock_tree_built 1
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_placement_padding -global -left 1 -right 1

# EXTRACTED WIRES
# Global routes read the long wires 20 to 40% lighter than extraction, so the
# repair below works on the routed database's own parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(JPE_BUILD)/${jpe_input}_$corner.spef
}

# PORT REFERENCE ON WIRES
# As in the route stage, on the extracted wires
array unset ::clock_arrival::chosen
read_sdc $::env(JPE_ROOT)/constraints/$::env(JPE_LEVEL)/flow.sdc
set_propagated_clock [all_clocks]
puts "Port references: [lsort [array names ::clock_arrival::chosen]]"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# CLOCK LEAF NETS
# The tree builder clusters registers by clock, and a few registers of the
# gated register-file clock sit at the far end of the partition from their
# leaf buffer (up to 1.4 mm of wire). Each such group gets a buffer of its own
# beside it. Sign-off allows 150 ps of clock-pin slew at the typical corner,
# which reads about 0.83 of the slow slew here, so every register clock pin
# above 0.16 ns at the slow corner is moved. Macro clock pins are left alone,
# because the early branch sets their timing.
set dbu [$block getDbUnitsPerMicron]
set slow_limit 0.16
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  if {[get_property $pin slew_max] > $slow_limit} {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
# The registers of one group can lie far apart: on the trial channel seven
# of them, spread over some 200 um, shared one buffer, whose net came to
# 0.26 pF, 229 ps of slew at the typical corner and 0.3 ns of extra clock
# delay. So each group is split into clusters of registers within 40 um of
# the cluster's first register, taken west to east, each with a buffer at its
# centroid. The second pass moves the pins that the first pass left over the
# limit on extracted wires in the same way.
set reach [expr {40.0 * $dbu}]
dict for {net names} $groups {
  set members {}
  foreach name $names {
    lassign [[sta::sta_to_db_inst [[get_pins $name] instance]] getLocation] inst_x inst_y
    lappend members [list $name $inst_x $inst_y]
  }
  set members [lsort -integer -index 1 $members]
  while {[llength $members] > 0} {
    lassign [lindex $members 0] - first_x first_y
    set cluster {}
    set rest {}
    foreach member $members {
      lassign $member name inst_x inst_y
      if {abs($inst_x - $first_x) + abs($inst_y - $first_y) <= $reach} {
        lappend cluster $member
      } else {
        lappend rest $member
      }
    }
    set members $rest
    set x 0.0
    set y 0.0
    foreach member $cluster {
      lassign $member name inst_x inst_y
      set x [expr {$x + $inst_x / double($dbu) / [llength $cluster]}]
      set y [expr {$y + $inst_y / double($dbu) / [llength $cluster]}]
    }
    puts [format "Clock leaf %s: %d registers moved to a buffer at (%.1f, %.1f)" $net [llength $cluster] $x $y]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap member $cluster {lindex $member 0}]] \
      -location [list $x $y] -buffer_name clock_leaf_buffer -net_name clock_leaf_net
  }
}

# SRAM DATA PINS
# Long wires to and from the SRAM pins break the SRAM's slew and load limits
# on extracted wires only. Each such pin gets a buffer beside it, because the
# placement estimate of a buffered wire is still too light to hold these
# limits. Inputs above 0.476 ns at the slow corner (the typical corner's limit,
# 80% of the slow one) and outputs above 51 fF (80% of 64 fF) are buffered.
set slew_limit 0.476
set load_limit 0.051
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm getIoType] eq "INPUT"} {
      if {[get_property $pin slew_max] <= $slew_limit} continue
      set loads [list -load_pins $pin]
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      if {[[get_nets -of_objects $pin] capacitance [sta::find_scene slow] max] <= $load_limit * 1e-12} continue
      set loads [list -net [$net getName]]
    } else {
      continue
    }
    # The buffer goes just outside the macro's halo, on the pin's side.
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
      set y [expr {[$macro_box yMin] / double($dbu) - 8.0}]
    } else {
      set y [expr {[$macro_box yMax] / double($dbu) + 8.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 {*}$loads -location [list $x $y] \
      -buffer_name sram_pin_buffer -net_name sram_pin_net
    incr buffered
  }
}
puts "SRAM pins buffered: $buffered"

# REPAIR
# The placement estimate goes under the extracted wires, so that the resizer
# estimates each net that it changes. Without it, new nets are judged with no
# wire at all (EST-0027). insert_buffer stops in that state (EST-0104), so the
# buffers above come first. The nets that they split no longer match the file,
# which the second reading reports pin by pin (STA-1651).
estimate_parasitics -placement
suppress_message STA 1651
foreach corner {slow fast} {
  read_spef -corner $corner $::env(JPE_BUILD)/${jpe_input}_$corner.spef
}
unsuppress_message STA 1651
# The second pass repairs timing only. On the trial channel its design
# repair split one net for a load within the margin, and the new net's long
# Metal3 run broke the antenna rule past three rounds of diodes.
if {$jpe_input eq "11_route"} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
}
# The margins are the project's targets at sign-off: setup at least +0.50 ns
# and hold at least +0.050 ns, with a little over each. repair_timing judges
# setup on its own estimate of the wires, so the paths under the margin are
# then read again on the extracted wires (setup_extracted.tcl).
repair_timing -setup -setup_margin 0.55 -repair_tns 100 -verbose
set setup_extracted_margin 0.55
source $::env(JPE_ROOT)/flow/scripts/setup_extracted.tcl
repair_timing -hold -hold_margin 0.07 -verbose
source $::env(JPE_ROOT)/flow/scripts/series_limit.tcl
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that kept their master are locked, so that only new and resized cells
# move and the rest of the routing stays valid.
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

# Every net is routed again on its guides. On the channel of release 1.5 the
# incremental route around the moved cells came to about 60 shorts west of
# the table field and then stalled in one worker for over 20 minutes, while
# a whole detailed route on the guides takes about four.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_options [list -output_drc $::env(JPE_BUILD)/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# Rerouted long nets can break the antenna rule again.
set diode sg13g2_antennanp
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $diode -ratio_margin 10
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(JPE_BUILD)/reports/antennas_eco.txt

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
