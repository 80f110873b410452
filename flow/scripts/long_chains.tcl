# LONG-NET REPEATER CHAINS
# Sourced by the top's route stage after its design repair. That repair
# splits a long net wherever a segment passes the wire length or the
# capacitance with its margins, and it works on each piece that an earlier
# step left, so a net between the far ends of the die collects buffers from
# several steps. In release 1.6 the top's net from the ring stop's bus_addr[5]
# to the MBIST controller's read decode, some 3.7 mm round the west strip,
# came out as a chain of seven buf_8 with 230 to 800 um between them, seven
# repeaters in series on 16 of the 100 worst setup paths against a limit of 4.
#
# Here each chain of at least chain_min buffers, each driving only the next,
# is laid again as the fewest buffers that keep every segment within
# chain_segment of wire, evenly spaced along the chain's own path. At about
# 0.21 pF per mm of extracted wire (release 1.6's top), a segment of 900 um
# with the next buffer's input is under 0.22 pF, against the kit's 0.3 pF
# limit without margin, so the ECO's design repair on extracted wires has no
# reason to split it again.
set chain_min 4
set chain_segment 900.0
set chain_cell sg13g2_buf_8
set chain_dbu [$block getDbUnitsPerMicron]

# A buffer that repair may take away: a plain kit buffer, not a port buffer,
# not fixed and not dont_touch
proc chain_member {inst} {
  if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} { return 0 }
  if {[regexp {^(input|output)\d} [$inst getName]]} { return 0 }
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} { return 0 }
  return 1
}
proc chain_pin {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {$io eq "out" && [$iterm isOutputSignal]} { return $iterm }
    if {$io eq "in" && [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}
# The one load of a buffer's output, or "" where the net has a port, more
# than one load or none
proc chain_load {inst} {
  set out [chain_pin $inst out]
  if {$out eq ""} { return "" }
  set net [$out getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  return [lindex $loads 0]
}
proc chain_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
# Macros and partitions, which no buffer can sit on
set chain_blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend chain_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc chain_on_block {x y} {
  foreach box $::chain_blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
# The chain's path as Manhattan legs: between two points it turns at the
# corner that lies off the partitions and macros.
proc chain_legs {points} {
  set legs {}
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set corner [list $bx $ay]
    if {[chain_on_block $bx $ay] && ![chain_on_block $ax $by]} { set corner [list $ax $by] }
    lappend legs [list $a $corner] [list $corner $b]
  }
  return $legs
}
proc chain_at {legs distance} {
  foreach leg $legs {
    lassign $leg a b
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $length && $length > 0} {
      set f [expr {double($distance) / $length}]
      return [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $legs end 1]
}

# CHAINS
set chain_next [dict create]
set chain_has_previous [dict create]
foreach inst [$block getInsts] {
  if {![chain_member $inst]} continue
  set load [chain_load $inst]
  if {$load eq "" || ![chain_member [$load getInst]]} continue
  dict set chain_next [$inst getName] [[$load getInst] getName]
  dict set chain_has_previous [[$load getInst] getName] 1
}
set chains {}
dict for {name next} $chain_next {
  if {[dict exists $chain_has_previous $name]} continue
  set chain [list $name]
  while {[dict exists $chain_next [lindex $chain end]]} {
    lappend chain [dict get $chain_next [lindex $chain end]]
  }
  if {[llength $chain] >= $chain_min} { lappend chains $chain }
}

# NEW CHAINS
set chains_laid 0
foreach chain $chains {
  set first [$block findInst [lindex $chain 0]]
  set last [$block findInst [lindex $chain end]]
  set driver [[[chain_pin $first in] getNet] getFirstOutput]
  set load [chain_load $last]
  if {$driver eq "NULL" || $driver eq "" || $load eq ""} continue
  set points [list [chain_xy $driver]]
  foreach name $chain {
    lappend points [chain_xy [chain_pin [$block findInst $name] in]]
  }
  lappend points [chain_xy $load]
  set legs [chain_legs $points]
  set length 0
  foreach leg $legs {
    lassign $leg a b
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / ($chain_segment * $chain_dbu))) - 1)}]
  if {$count >= [llength $chain]} continue
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  # remove_buffers takes names, and with none found it would take every
  # buffer of the design
  if {[llength [get_cells $chain]] != [llength $chain]} { error "long chain [lindex $chain 0]: buffers not found" }
  remove_buffers {*}$chain
  # From the load back to the driver, each buffer in front of the last
  set pin [sta::find_pin $load_name]
  for {set k $count} {$k >= 1} {incr k -1} {
    lassign [chain_at $legs [expr {$k * $length / ($count + 1.0)}]] x y
    insert_buffer -buffer_cell $chain_cell -load_pins [list $pin] \
      -location [list [expr {$x / $chain_dbu}] [expr {$y / $chain_dbu}]] \
      -buffer_name wire_chain_ -net_name wire_chain_net_
    set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    if {![string match wire_chain_* [$buffer getName]]} { error "long chain to $load_name: no new buffer found" }
    set pin [sta::find_pin "[$buffer getName]/A"]
  }
  puts [format "Long chain to %s: %d buffers over %.0f um laid again as %d" $load_name [llength $chain] \
    [expr {$length / double($chain_dbu)}] $count]
  incr chains_laid
}
puts "Long chains: [llength $chains] of $chain_min or more buffers, $chains_laid laid again"
