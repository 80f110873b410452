set jpe_input 9_place
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set spacing 300.0

# Timing pin of a database pin. Names with escaped brackets are not found by
# get_pins, so the pin is looked up directly.
proc timing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Inserts a buffer at (x, y) that drives the given pins, and returns it
proc drive {cell pins x y name} {
  estimate_parasitics -placement
  set loads {}
  foreach pin $pins { lappend loads [timing_pin $pin] }
  set net [[lindex $pins 0] getNet]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
}

# Buffers a wire that runs from the port through the given points to the
# pins, one buffer a spacing, and returns the first buffer. The last one is
# small, because the tree builder skips a net that one of its own clock
# buffers already drives (CTS-0105).
proc chain {pins points name} {
  set head [drive sg13g2_buf_2 $pins {*}[lindex $points end] $name]
  set index 0
  for {set point [expr {[llength $points] - 1}]} {$point > 0} {incr point -1} {
    lassign [lindex $points $point] x1 y1
    lassign [lindex $points [expr {$point - 1}]] x0 y0
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int(ceil($length / $::spacing))}]
    for {set step 1} {$step < $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      set x [expr {$x1 + ($x0 - $x1) * $fraction}]
      set y [expr {$y1 + ($y0 - $y1) * $fraction}]
      set head [drive sg13g2_buf_16 [list [$head findITerm A]] $x $y ${name}_[incr index]]
    }
    if {$point > 1} {
      set head [drive sg13g2_buf_16 [list [$head findITerm A]] $x0 $y0 ${name}_[incr index]]
    }
  }
  return $head
}

# FLOORPLAN
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jpe_channel"} { lappend channels $inst }
}
set channels [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $channels]
set south_box [[lindex $channels 0] getBBox]
set north_box [[lindex $channels end] getBBox]
set die [$block getDieArea]
set column_west [expr {[$south_box xMin] / double($dbu)}]
set column_east [expr {[$south_box xMax] / double($dbu)}]
set column_bottom [expr {[$south_box yMin] / double($dbu)}]
set column_top [expr {[$north_box yMax] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
lassign [centre [lindex [$clock_port getBPins] 0]] port_x port_y
set west_x [expr {$column_west / 2}]
set east_x [expr {($column_east + $die_east) / 2}]
set north_y [expr {($column_top + $die_north) / 2}]
set south_y [expr {$column_bottom / 2}]

# SINKS BY STRIP
# The tree builder balances one net over its whole bounding box and puts its
# branch points over the partitions, where legalization later moves them
# hundreds of microns. Each strip therefore gets a net of its own, fed by a
# buffered trunk that runs in the strips around the partition column.
set strips [dict create west {} north {} east {} south {}]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
    continue
  }
  lassign [centre $iterm] x y
  if {$x < $column_west} {
    dict lappend strips west $iterm
  } elseif {$x > $column_east} {
    dict lappend strips east $iterm
  } elseif {$y > $column_top} {
    dict lappend strips north $iterm
  } else {
    dict lappend strips south $iterm
  }
}

# TRUNK
# Every route leaves the port along the west strip. The east strip is reached
# through the north strip, the south-east corner through the south strip.
set routes [dict create \
  west  [list [list $west_x $port_y]] \
  north [list [list $west_x $port_y] [list $west_x $north_y] [list [expr {$column_west + 150}] $north_y]] \
  east  [list [list $west_x $port_y] [list $west_x $north_y] [list $east_x $north_y] [list $east_x $port_y]] \
  south [list [list $west_x $port_y] [list $west_x $south_y] [list [expr {$die_east - 250}] $south_y]]]
set heads [dict create]
set tap_nets {}
dict for {strip pins} $strips {
  if {[llength $pins] == 0} continue
  set head [chain $pins [dict get $routes $strip] trunk_$strip]
  dict set heads $strip $head
  lappend tap_nets [[[lindex $pins 0] getNet] getName]
  puts "Strip $strip: [llength $pins] sinks"
}

# PARTITION CLOCK PINS
# The four pins sit on the partitions' west edges. A root in the west strip
# feeds one buffer between channels 0 and 1 and one between channels 2 and 3,
# so each pin lies half a partition pitch from its buffer. The root sits
# midway between the two buffers, not at the port, so that both legs match.
set pin_x [expr {$column_west - 15}]
set pairs {}
foreach {lower upper} [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] > [lindex [centre $b] 1] ? 1 : -1}}}} $partition_pins] {
  set y [expr {([lindex [centre $lower] 1] + [lindex [centre $upper] 1]) / 2}]
  lappend pairs [drive sg13g2_buf_16 [list $lower $upper] $pin_x $y partition_clock_[llength $pairs]]
}
set pair_pins {}
foreach pair $pairs { lappend pair_pins [$pair findITerm A] }
set root_y [expr {([lindex [centre [lindex $pair_pins 0]] 1] + [lindex [centre [lindex $pair_pins 1]] 1]) / 2}]
set early_head [drive sg13g2_buf_16 $pair_pins $pin_x $root_y partition_clock_root]

# STRIP TREES
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most 8 sinks. Gated nets get a tree only when they are listed.
set clock_nets $tap_nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend clock_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list sg13g2_buf_16 -root_buf sg13g2_buf_16 -apply_ndr none \
  -clk_nets [join [lsort -unique $clock_nets]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FAR LEAVES
# The north and south strips hold few registers besides the spare flops, so
# the tree builder drives clusters up to 1.3 mm apart from one branch buffer.
# On the release 1.3 clean build that wire gave 175 ps of clock-pin slew at
# the typical corner on four south-strip spare flops (sign-off allows 150).
# Read on that build's extracted typical corner, that net (1,316 um across its
# registers) was the only one over 100 ps; the next, 832 um across, gave
# 85 ps. On a clock net whose register sinks span more than 1,000 um, the
# registers are split into groups within 40 um of the group's first register, taken
# west to east, and each group more than 100 um from the net's driver gets a
# buffer at its centroid. It is done here, before the balance and before the
# repairs, so that every later stage times the tree as it will be built.
set far_span [expr {1000.0 * $dbu}]
set far_reach [expr {40.0 * $dbu}]
set far_distance [expr {100.0 * $dbu}]
set far_buffers 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [centre $driver] driver_x driver_y
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [centre $iterm] x y
    lappend members [list $iterm [expr {$x * $dbu}] [expr {$y * $dbu}]]
  }
  if {[llength $members] < 2} continue
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $far_span} continue
  set members [lsort -real -index 1 $members]
  while {[llength $members] > 0} {
    lassign [lindex $members 0] - first_x first_y
    set group {}
    set rest {}
    foreach member $members {
      lassign $member - x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $far_reach} {
        lappend group $member
      } else {
        lappend rest $member
      }
    }
    set members $rest
    set x 0.0
    set y 0.0
    foreach member $group {
      set x [expr {$x + [lindex $member 1] / $dbu / [llength $group]}]
      set y [expr {$y + [lindex $member 2] / $dbu / [llength $group]}]
    }
    if {abs($x - $driver_x) * $dbu + abs($y - $driver_y) * $dbu <= $far_distance} continue
    puts [format "Far leaf %s (span %.0f um): %d registers moved to a buffer at (%.1f, %.1f)" \
      [$net getName] [expr {$span / $dbu}] [llength $group] $x $y]
    drive sg13g2_buf_8 [lmap member $group {lindex $member 0}] $x $y far_leaf_[incr far_buffers]
  }
}
puts "Far leaf buffers: $far_buffers"
estimate_parasitics -placement

# Strip of a point, as for the sinks above
proc strip_of {x y} {
  if {$x < $::column_west} { return west }
  if {$x > $::column_east} { return east }
  if {$y > $::column_top} { return north }
  return south
}

# Mean register clock arrival of each strip in ns
proc strip_means {corner} {
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set strip [strip_of [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    dict incr counts $strip
    set time [expr {[dict get $corners $corner] * 1e9}]
    dict set sums $strip [expr {([dict exists $sums $strip] ? [dict get $sums $strip] : 0) + $time}]
  }
  set means [dict create]
  dict for {strip sum} $sums {
    dict set means $strip [expr {$sum / [dict get $counts $strip]}]
  }
  return $means
}

proc partition_mean {corner} {
  set sum 0.0
  foreach pin $::partition_pins {
    set vertex [lindex [[timing_pin $pin] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner] * 1e9}]
  }
  return [expr {$sum / [llength $::partition_pins]}]
}

# Delay cell for a shortfall in ns at the slow corner
proc delay_cell {shortfall} {
  if {$shortfall > 0.9} { return sg13g2_dlygate4sd3_1 }
  if {$shortfall > 0.45} { return sg13g2_dlygate4sd1_1 }
  if {$shortfall > 0.2} { return sg13g2_buf_2 }
  return sg13g2_buf_8
}

# Puts a delay cell in front of a head and returns the new head
proc delay {head shortfall name} {
  lassign [$head getLocation] x y
  return [drive [delay_cell $shortfall] [list [$head findITerm A]] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $name]
}

# STRIP BALANCE
# The east strip is the far end of the trunk. The other strips are delayed
# at their trunk heads to meet it at the slow corner.
for {set round 0} {$round < 12} {incr round} {
  set means [strip_means slow]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "Strip balance round $round: [dict map {strip mean} $means {format %.3f $mean}]"
  set changed 0
  dict for {strip mean} $means {
    set shortfall [expr {$latest - $mean}]
    if {$shortfall < 0.08} continue
    dict set heads $strip [delay [dict get $heads $strip] $shortfall strip_delay_$strip]
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# PARTITION BALANCE
# A partition register sees the edge at its clock pin plus the insertion delay
# of its own tree, which each corner's view session gives as the mean register
# arrival. The view's clock tree arcs hold only the earliest and latest sinks.
# The top's trunk and the partition's tree need not slow alike from the fast
# to the slow corner, so the branch is judged on the mean of the two corners'
# skews. Hold at the fast corner and hold at the slow corner are spent on
# opposite sides of the partition ports, so neither corner is preferred.
set insertion [dict create]
foreach corner {slow fast} {
  set view [lsearch -inline [set ::env(JPE_[string toupper $corner]_LIBS)] *jpe_channel_$corner.lib]
  set figures [open [file rootname $view].clock]
  dict set insertion $corner [dict get [read $figures] clk_core]
  close $figures
  puts "Partition insertion delay at $corner from [file rootname $view].clock: [dict get $insertion $corner] ns"
}

for {set round 0} {$round < 10} {incr round} {
  set skews {}
  foreach corner {slow fast} {
    lappend skews [expr {[mean_clock_arrival clk_core $corner] - [partition_mean $corner] - [dict get $insertion $corner]}]
  }
  set error [expr {([lindex $skews 0] + [lindex $skews 1]) / 2}]
  puts [format "Partition balance round %d: skew %.3f ns slow, %.3f ns fast" $round {*}$skews]
  if {abs($error) < 0.08} break
  if {$error > 0} {
    set early_head [delay $early_head [expr {2 * $error}] partition_delay]
  } else {
    dict for {strip head} $heads {
      dict set heads $strip [delay $head [expr {-2 * $error}] strip_delay_$strip]
    }
  }
  estimate_parasitics -placement
}

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set file [open $::env(JPE_BUILD)/reports/clock_tree_build.txt w]
foreach corner {slow fast} {
  puts $file [format "%s strip means %s" $corner [dict map {strip mean} [strip_means $corner] {format %.3f $mean}]]
  set register_mean [mean_clock_arrival clk_core $corner]
  set partition [partition_mean $corner]
  puts $file [format "%s register mean %.3f ns, partition pins %.3f ns, advance %.3f ns, skew %.3f ns" $corner \
    $register_mean $partition [expr {$register_mean - $partition}] \
    [expr {$register_mean - $partition - [dict get $insertion $corner]}]]
}
close $file
puts [exec cat $::env(JPE_BUILD)/reports/clock_tree_build.txt]
report_clock_skew

# OUTPUT BUFFERS
# The placement locked each output buffer at its pin, one site clear of its
# neighbours. The top's views hold the arc to the buffer with little of the
# wire beyond it, so a buffer must stay at its pin: on the clean build of
# bae8b33, with the buffers free after the tree, the repairs' legalization
# had moved those of ring_out[0] to ring_out[2] 37 to 51 um away, and
# ring_out[2] read 10.6 ps early in the slow view against the layout, over
# the views' 10 ps. They stay locked. On the trial top of e2d1c6c the repair
# after the tree sized one locked buffer up to sg13g2_buf_8 into its locked
# neighbour, which the legalizer could not resolve (DPL-0033), so they are
# also dont_touch through that repair; the route stage lifts the flag and
# frees for legalization only a buffer that its repair resizes.
set held 0
foreach inst [$block getInsts] {
  if {[string match output* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "Output buffers held at their pins: $held"

# SPARE FLOPS
# Now that the tree has taken them as sinks, they are held like the other
# spare cells (plan, section Spare cells and metal changes).
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_ff* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Spare flops set dont_touch: $spare_flops"

write_db $::env(JPE_BUILD)/10_tree.odb
