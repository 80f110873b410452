set level $::env(JPE_LEVEL)
set root $::env(JPE_ROOT)
if {[info exists ::env(JPE_CHECK_DEF)]} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(JPE_MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(JPE_CHECK_DEF)
  set source $::env(JPE_CHECK_DEF)
} else {
  read_db $::env(JPE_CHECK_DB)
  set source $::env(JPE_CHECK_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set failures 0

proc result {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# The edge that a port's pin touches
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_centre_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bit_of {name} {
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}

# Highest layer of a port's pin shapes
proc pin_layer {bterm} {
  set top ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
    }
  }
  return $top
}

puts "Floorplan check of $level in $source"

# ROUTING LAYERS
# The flow's signal layer range and the layers of the pins and supply wires
set signal_top [dict get {jpe_channel Metal5 jpe_top TopMetal1} $level]
set supply_top [dict get {jpe_channel TopMetal1 jpe_top TopMetal2} $level]
set global_place [dict get {jpe_channel flow/scripts/global_place.tcl jpe_top flow/jpe_top/global_place.tcl} $level]
foreach script [list $global_place flow/scripts/detail_place.tcl] {
  set file [open $root/$script]
  set text [read $file]
  close $file
  set found [regexp -all "set_routing_layers -signal Metal2-$signal_top" $text]
  result [expr {$found == 1}] "$script routes $level signals on Metal2 to $signal_top"
}
set tech [[ord::get_db] getTech]
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set layer [pin_layer $bterm]
  if {$layer eq ""} continue
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$layer getName]
  } elseif {[$layer getRoutingLevel] > $signal_level} {
    lappend high_pins [$bterm getName]
  }
}
result [expr {[llength $high_pins] == 0}] "signal pins at or below $signal_top ([llength $high_pins] above)"
set supply_pin_layers [lsort -unique $supply_pins]
result [expr {$supply_pin_layers eq $supply_top}] "supply pins on $supply_top ($supply_pin_layers)"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { incr high_wires }
    }
  }
}
result [expr {$high_wires == 0}] "supply wires at or below $supply_top ($high_wires above)"

if {$level eq "jpe_channel"} {

  # PARTITION OUTLINE
  result [near $die_width 2181 5] [format "width %.2f um, about 2181" $die_width]
  result [expr {$die_width * $die_height <= 942500}] [format "area %.0f um2, at most 942500" [expr {$die_width * $die_height}]]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  set file [open $root/flow/jpe_channel/floorplan.tcl]
  set text [read $file]
  close $file
  result [regexp {set utilization 0\.56\M} $text] "floorplan sized for a starting utilization of 56%"
  # Scan flops and electrical repair add to the synthesized cells, so the placed
  # figure lies above the start but must stay routable.
  result [expr {$utilization >= 55.0 && $utilization <= 66.0}] \
    [format "utilization %.1f%% as placed, within 55%% to 66%%" $utilization]

  # MACRO PLACES
  # Both banks and table A in the north row, west to east, and table B under
  # table A on the south edge, mirrored so that its pins face north.
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getBBox] yMax] == [$die yMax]} {
      lappend north [list $inst [[$inst getBBox] xMin]]
    } else {
      lappend south $inst
    }
  }
  set north [lsort -integer -index 1 $north]
  set masters {}
  foreach entry $north {
    lappend masters [[[lindex $entry 0] getMaster] getName]
  }
  set expected {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
  result [expr {$masters eq [list {*}$expected]}] "north row west to east: two banks, then a table"
  set previous_edge [$die xMin]
  set index 0
  foreach entry $north {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[$inst getOrient] eq "R0"}] "$name in R0 ([$inst getOrient])"
    set gap [um [expr {[$box xMin] - $previous_edge}]]
    set target [expr {$index == 0 ? 10.0 : 15.0}]
    result [near $gap $target 1.0] [format "$name %.2f um from its west neighbour, target %.0f" $gap $target]
    set previous_edge [$box xMax]
    incr index
  }
  result [expr {[llength $south] == 1}] "one macro off the north row ([llength $south])"
  foreach inst $south {
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"}] "$name is a table"
    result [expr {[$inst getOrient] eq "MX"}] "$name in MX, pins facing north ([$inst getOrient])"
    result [expr {[$box yMin] == [$die yMin]}] "$name flush with the south edge"
    set table_a [lindex $north end 0]
    result [expr {[$box xMin] == [[$table_a getBBox] xMin]}] "$name under [$table_a getName], same x"
  }
  set macros {}
  foreach entry $north { lappend macros [lindex $entry 0] }
  lappend macros {*}$south
  foreach inst $macros {
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed ([$inst getPlacementStatus])"
  }

  # MACRO KEEP-OUTS
  # A placement blockage covers each macro's sides and the strip off its pin
  # edge, and no cell lies in it.
  foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    if {[$inst getOrient] eq "MX"} {
      set y1 [$box yMin]
      set y2 [expr {[$box yMax] + 5 * $dbu}]
    } else {
      set y1 [expr {[$box yMin] - 5 * $dbu}]
      set y2 [$box yMax]
    }
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= max([$die xMin], [$box xMin] - 10 * $dbu)
          && [$area xMax] >= min([$die xMax], [$box xMax] + 10 * $dbu)
          && [$area yMin] <= $y1 && [$area yMax] >= $y2} {
        set covered 1
      }
    }
    result $covered "[$inst getName] has its keep-out"
  }
  # Before legalization a cell may still overlap an edge, so its centre counts.
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
        incr intruders
        break
      }
    }
  }
  result [expr {$intruders == 0}] "no cell centre inside a keep-out ($intruders)"

  # PIN SIDES
  set wrong {}
  set east_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    set expected [expr {[regexp {^(edge_out|bist_|mbist_mode$)} $name] ? "east" : "west"}]
    if {$side ne $expected} { lappend wrong "$name ($side)" }
    if {[string match edge_out* $name]} { lappend east_pins [list [bit_of $name] [pin_centre_y $bterm]] }
  }
  result [expr {[llength $wrong] == 0}] "pins on their sides [lrange $wrong 0 5]"
  set heights {}
  foreach entry [lsort -integer -index 0 $east_pins] {
    lappend heights [lindex $entry 1]
  }
  result [expr {[llength $heights] == 44 && $heights eq [lsort -integer $heights]}] \
    "edge_out in bit order from the south"

} else {

  # TOP OUTLINE
  result [near $die_width 2461 15] [format "die width %.2f um, about 2461" $die_width]
  result [near $die_height 1905 15] [format "die height %.2f um, about 1905" $die_height]
  result [expr {$die_width * $die_height <= 4800000}] [format "die area %.0f um2, at most 4800000" [expr {$die_width * $die_height}]]

  # PARTITION COLUMN
  set channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jpe_channel"} { lappend channels $inst }
  }
  result [expr {[llength $channels] == 4}] "four partitions"
  set named {}
  foreach inst $channels {
    lappend named [list [$inst getName] $inst]
  }
  set previous ""
  foreach entry [lsort -dictionary -index 0 $named] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[$inst getOrient] eq "R0"}] "$name in R0"
    result [near [um [$box xMin]] 160 2] [format "$name west strip %.2f um" [um [$box xMin]]]
    result [near [um [expr {[$die xMax] - [$box xMax]}]] 120 2] \
      [format "$name east strip %.2f um" [um [expr {[$die xMax] - [$box xMax]}]]]
    if {$previous ne ""} {
      set space [um [expr {[$box yMin] - [$previous yMax]}]]
      result [expr {$space >= 19.5 && $space <= 30.0}] [format "$name %.2f um above the one below, at most 30" $space]
    }
    set previous $box
  }

  # PIN SIDES
  set wrong {}
  set east_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -regexp -- $name {
      {^(clk_core|rst_core_n|pat_in)} { set expected west }
      {^edge_out} { set expected east }
      {^ring_} { set expected north }
      default { set expected south }
    }
    set side [pin_side $bterm]
    if {$side ne $expected} { lappend wrong "$name ($side)" }
    if {[string match edge_out* $name]} { lappend east_pins [list [bit_of $name] [pin_centre_y $bterm]] }
  }
  result [expr {[llength $wrong] == 0}] "pins on their sides [lrange $wrong 0 5]"
  set heights {}
  foreach entry [lsort -integer -index 0 $east_pins] {
    lappend heights [lindex $entry 1]
  }
  result [expr {[llength $heights] == 176 && $heights eq [lsort -integer $heights]}] \
    "edge_out in vernier order from the south"
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through the scan data pins to
# its scan_out port. Port and repair buffers on the way are looked through.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list pin $inst]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
  }
  return $found
}

set bits [dict get {jpe_channel {0 1 2 3 4} jpe_top {20 21 22}} $level]
set stitched 0
# Spare flops have their scan pins tied and stay outside the chains (plan,
# section Spare cells and metal changes).
proc spare_flop {inst} {
  return [string match spare_*_ff* [$inst getName]]
}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![spare_flop $inst]} { set stitched 1; break }
}
if {!$stitched} {
  puts "NOT CHECKED  scan chains: this database is not stitched yet"
} else {
  set on_chain 0
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set ended 0
    set seen [dict create]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    while {$net ne "NULL" && $length <= 1000} {
      set next "NULL"
      foreach load [scan_loads $net] {
        lassign $load kind object
        if {$kind eq "port" && $object eq $scan_out} { set ended 1 }
        if {$kind eq "pin"} { set next $object }
      }
      if {$ended || $next eq "NULL" || [dict exists $seen [$next getName]]} break
      dict set seen [$next getName] 1
      incr length
      set net [[$next findITerm Q] getNet]
    }
    incr on_chain $length
    result [expr {$ended && $length <= 1000}] "scan chain $bit runs from scan_in to scan_out with $length flops, at most 1000"
  }
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[spare_flop $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  result [expr {$on_chain == $scan_flops}] \
    "every scan flop on a chain ($on_chain of $scan_flops; $spare_flops spare flops outside the chains)"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures item(s)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
