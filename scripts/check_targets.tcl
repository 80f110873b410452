set level $::env(JPE_LEVEL)
set failures 0

proc result {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area {block box} {
  return [expr {[um $block [$box dx]] * [um $block [$box dy]]}]
}

# Fill, decap and tap cells are physical only.
proc physical_only {master} {
  return [regexp {^sg13g2_(fill|decap|tap)} [$master getName]]
}

# Kind of a cell for the size breakdown, by master and by the names that the
# flow's steps give the cells they add
proc kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^spare_\d\d_} $name]} { return spares }
  if {[regexp {u_metal_rev[./]rev\d_(lo|hi)$} $name]} { return revision }
  if {[string match sg13g2_tie* $master]} { return ties }
  if {[string match sg13g2_antenna* $master]} { return antenna }
  if {[regexp {^(clkbuf|clkload|clock_|early_clock|trunk_|strip_delay|partition_clock|partition_delay|delaybuf)} $name]} { return tree }
  if {[regexp {^hold} $name]} { return hold }
  if {[regexp {^(rebuffer|split|fanout|input|output|wire|max_length|load_slew|max_cap|buffer|place|sram_pin_buffer)[0-9_]} $name]} { return repair }
  return synthesis
}

# Cell and macro area of a block, and its cell count with and without fill
proc contents {block} {
  set ::kinds [dict create]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set all_cells 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      lappend macros $inst
      continue
    }
    incr all_cells
    if {[physical_only $master]} continue
    incr cells
    dict incr ::kinds [kind $inst]
    set cell_area [expr {$cell_area + $size}]
  }
  return [list $cell_area $macro_area $cells $all_cells $macros]
}

proc breakdown {} {
  return [join [lmap kind {synthesis ties tree hold repair antenna spares revision} {
    format "%s %d" $kind [expr {[dict exists $::kinds $kind] ? [dict get $::kinds $kind] : 0}]
  }] ", "]
}

proc outline {block} {
  set die [$block getDieAreaPolygon]
  return [list [$die isRect] [um $block [$die dx]] [um $block [$die dy]]]
}

proc placed_inside {block inst} {
  set die [$block getDieArea]
  set box [$inst getBBox]
  return [expr {[$inst isPlaced] && [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
}

proc chain_lengths {report} {
  set lengths [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) \S+ (\d+) flops} $line -> bit flops]} {
      dict set lengths $bit $flops
    }
  }
  close $file
  return $lengths
}

# The instance pins and output ports that a net reaches through buffers
proc port_reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      # antenna diodes beside the partition pins load the net and pass nothing on
      if {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} continue
      # buffers and the hold repair's delay cells pass the chain on
      if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
    }
  }
  return $found
}

# The input port that a net reaches back through single-input cells (the
# tree's buffers and delay cells), or nothing where a tie or a gate drives
# it. The top's clock passes some 30 cells from its port to a leaf.
proc clock_source {net} {
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Clock arrival at a pin, midway between early and late
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Standard-cell registers only, without the SRAMs and partitions
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} continue
    lappend arrivals [arrival $pin]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tree builder names its nets clknet_*. Without them the clocks are still
# ideal, and no skew, insertion delay or SRAM clock advance can be measured.
proc has_tree {block} {
  foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} { return 1 }
  }
  return 0
}

proc load_timing {} {
  foreach lib $::env(JPE_SLOW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(JPE_CHECK_DB)
  read_sdc $::env(JPE_ROOT)/constraints/$::env(JPE_LEVEL)/func.sdc
  if {$::env(JPE_SPEF) ne ""} {
    read_spef $::env(JPE_SPEF)
    return "extracted parasitics"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  return "parasitics estimated from placement"
}

set block [open_block $::env(JPE_CHECK_DB)]
set figures $::env(JPE_FIGURES)
set where "[file tail $::env(JPE_CHECK_DB)], slow corner, func mode"

if {$level eq "jpe_channel"} {

  # UTILIZATION
  # The start is judged on the floorplan with the synthesized cells. Placement
  # adds scan flops and buffers, so the placed figure must not fall below it.
  set start_block [open_block $::env(JPE_FLOORPLAN_DB)]
  lassign [contents $start_block] cell_area macro_area
  set start [expr {100.0 * ($cell_area + $macro_area) / [area $start_block [$start_block getCoreArea]]}]
  result [expr {$start >= 55.5 && $start < 56.5}] \
    [format "channel utilization at floorplan %.1f%%, target 56%%" $start]
  lassign [contents $block] cell_area macro_area cells all_cells macros
  set channel_kinds $::kinds
  puts "channel cells by kind: [breakdown]"
  set placed [expr {100.0 * ($cell_area + $macro_area) / [area $block [$block getCoreArea]]}]
  result [expr {$placed >= 55.5}] \
    [format "channel utilization as placed %.1f%% (no fill), not below 56%%" $placed]

  # OUTLINE
  lassign [outline $block] rectangle width height
  result $rectangle [format "channel outline %.2f x %.2f um, a rectangle" $width $height]

  # SRAMS
  set sram_count 0
  foreach inst $macros {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [placed_inside $block $inst]} {
      incr sram_count
    }
  }
  result [expr {$sram_count == 4}] "channel SRAMs placed inside the partition: $sram_count of 4"

  # SCAN CHAINS
  # Each channel chain runs from the partition's own scan ports, so none can
  # leave it.
  set lengths [chain_lengths $::env(JPE_CHAINS)]
  set longest [tcl::mathfunc::max 0 {*}[dict values $lengths]]
  result [expr {[dict size $lengths] == 5 && $longest <= 1000}] \
    "channel scan chains [dict keys $lengths]: [dict values $lengths] flops, at most 1000"

  # SRAM FUNCTIONAL PINS
  # A_DLY and the tied mask pins of the banks are constant and have no path.
  set parasitics [load_timing]
  set inputs {}
  set outputs {}
  foreach inst $macros {
    set name [$inst getName]
    foreach pattern {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {
      foreach pin [get_pins -quiet $name/$pattern] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF"} { lappend inputs [list $slack [get_full_name $pin]] }
      }
    }
    foreach pin [get_pins -quiet $name/A_DOUT*] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF"} { lappend outputs [list $slack [get_full_name $pin]] }
    }
  }
  foreach {kind paths} [list "SRAM functional inputs" $inputs "SRAM A_DOUT capture paths" $outputs] {
    if {[llength $paths] == 0} {
      result 0 "$kind: no timed path found ($where)"
      continue
    }
    lassign [lindex [lsort -real -index 0 $paths] 0] slack pin
    result [expr {$slack >= 0.2}] [format "%s worst setup slack %+.3f ns at %s over %d pins, at least +0.2 ns (%s, %s)" \
      $kind $slack $pin [llength $paths] $where $parasitics]
  }

  # CLOCKS
  set internal 0.0
  if {![has_tree $block]} {
    result 0 "channel clock skew: no clock tree in [file tail $::env(JPE_CHECK_DB)] yet"
    result 0 "channel SRAM clock advance: no clock tree in [file tail $::env(JPE_CHECK_DB)] yet"
  } else {
    set_propagated_clock [all_clocks]
    set arrivals [register_arrivals clk_core]
    set internal [mean $arrivals]
    set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $internal, $internal - [tcl::mathfunc::min {*}$arrivals])}]
    result [expr {$spread <= 0.5}] [format "channel clk_core insertion delay %.3f ns, every register within %.3f ns of it, at most 0.5 ns (%s)" \
      $internal $spread $where]
    set sram_arrivals {}
    foreach inst $macros {
      lappend sram_arrivals [arrival [get_pins [$inst getName]/A_CLK]]
    }
    set advance [expr {$internal - [mean $sram_arrivals]}]
    result [expr {abs($advance - 0.9) <= 0.1}] [format "channel SRAM clock %.3f ns ahead of the mean register, target 0.9 +- 0.1 ns (%s)" \
      $advance $where]
  }

  # FIGURES FOR THE TOP
  set file [open $figures w]
  puts $file [list cells $cells all_cells $all_cells srams $sram_count internal_latency $internal kinds $channel_kinds]
  close $file

} else {

  set file [open $figures]
  set channel [read $file]
  close $file

  # OUTLINE
  lassign [outline $block] rectangle width height
  result $rectangle [format "top outline %.2f x %.2f um, a rectangle" $width $height]
  set aspect [expr {$width / $height}]
  result [expr {abs($aspect - 1.3) <= 0.05}] [format "top aspect %.3f:1, near 1.3:1 (1.25 to 1.35)" $aspect]

  # PARTITION SPACING
  set partitions {}
  lassign [contents $block] cell_area macro_area cells all_cells macros
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "jpe_channel"} {
      lappend partitions [list $inst [[$inst getBBox] yMin]]
    }
  }
  set spaces {}
  set previous ""
  foreach entry [lsort -integer -index 1 $partitions] {
    set box [[lindex $entry 0] getBBox]
    if {$previous ne ""} {
      lappend spaces [format "%.2f" [um $block [expr {[$box yMin] - [$previous yMax]}]]]
    }
    set previous $box
  }
  set widest [tcl::mathfunc::max 0 {*}$spaces]
  result [expr {[llength $spaces] == 3 && $widest <= 30.0}] \
    "channels between partitions $spaces um, at most 30 um"

  # UTILIZATION
  # The strips are sized by the aspect ratio and the wiring, so the top's own
  # cells must sit there no denser than the partition's 56%.
  set strip_area [expr {[area $block [$block getCoreArea]] - $macro_area}]
  set strips [expr {100.0 * $cell_area / $strip_area}]
  result [expr {$strips <= 56.0}] [format "top utilization of its strips %.1f%% (no fill), at most 56%%" $strips]

  # Each strip's cells, by the cell's centre. The west and east strips span
  # the column, the north and south strips the die's width.
  set die [$block getDieArea]
  set column_x1 [$die xMax]
  set column_y1 [$die yMax]
  set column_x2 [$die xMin]
  set column_y2 [$die yMin]
  foreach entry $partitions {
    set box [[lindex $entry 0] getBBox]
    set column_x1 [expr {min($column_x1, [$box xMin])}]
    set column_y1 [expr {min($column_y1, [$box yMin])}]
    set column_x2 [expr {max($column_x2, [$box xMax])}]
    set column_y2 [expr {max($column_y2, [$box yMax])}]
  }
  set strip_boxes [dict create \
    west  [list [$die xMin] $column_y1 $column_x1 $column_y2] \
    east  [list $column_x2 $column_y1 [$die xMax] $column_y2] \
    north [list [$die xMin] $column_y2 [$die xMax] [$die yMax]] \
    south [list [$die xMin] [$die yMin] [$die xMax] $column_y1]]
  set strip_cells [dict create west 0.0 east 0.0 north 0.0 south 0.0 channels 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set size [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    set found channels
    dict for {name strip} $strip_boxes {
      lassign $strip x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set found $name }
    }
    dict set strip_cells $found [expr {[dict get $strip_cells $found] + $size}]
  }
  dict for {name strip} $strip_boxes {
    lassign $strip x1 y1 x2 y2
    set strip_area [expr {[um $block [expr {$x2 - $x1}]] * [um $block [expr {$y2 - $y1}]]}]
    puts [format "strip %s: %.1f x %.1f um, cells %.0f um2, utilization %.1f%%" $name \
      [um $block [expr {$x2 - $x1}]] [um $block [expr {$y2 - $y1}]] [dict get $strip_cells $name] \
      [expr {100.0 * [dict get $strip_cells $name] / $strip_area}]]
  }
  puts [format "plain channels between partitions: cells %.0f um2" [dict get $strip_cells channels]]
  puts [format "top: die %.0f um2, partitions %.0f um2, strips and channels %.0f um2, cells %.0f um2, empty %.0f um2" \
    [expr {$width * $height}] $macro_area [expr {$width * $height - $macro_area}] $cell_area \
    [expr {$width * $height - $macro_area - $cell_area}]]

  # SRAMS
  set placed_partitions 0
  foreach entry $partitions {
    if {[placed_inside $block [lindex $entry 0]]} { incr placed_partitions }
  }
  set srams [expr {$placed_partitions * [dict get $channel srams]}]
  result [expr {$srams == 16}] "SRAMs placed: $srams of 16 ($placed_partitions partitions of [dict get $channel srams])"

  # CELL COUNT
  # Judged without fill, decap and tap cells, which serve no function. The
  # count must stay within 11% of the estimate and within 2% of the planned
  # size, which the plan derives per level (Size section), so that growth
  # from a later change shows here.
  set top_kinds $::kinds
  puts "top cells by kind: [breakdown]"
  set ::kinds [dict get $channel kinds]
  puts "channel cells by kind: [breakdown]"
  set total [expr {4 * [dict get $channel cells] + $cells}]
  set total_all [expr {4 * [dict get $channel all_cells] + $all_cells}]
  # Base 2 is held to 11% over the estimate (plan, section Planned size).
  result [expr {abs($total - 83000) <= 9130}] \
    "cells as placed $total without fill and tap cells ($total_all with them), about 83000 (within 11%)"
  set planned 92000
  result [expr {abs($total - $planned) <= 0.02 * $planned}] \
    "cells as placed $total against the planned $planned (within 2%): channel [dict get $channel cells], top $cells"

  # SCAN CHAINS
  set lengths [chain_lengths $::env(JPE_CHAINS)]
  set longest [tcl::mathfunc::max 0 {*}[dict values $lengths]]
  result [expr {[dict size $lengths] == 3 && $longest <= 1000}] \
    "top scan chains [dict keys $lengths]: [dict values $lengths] flops, at most 1000"

  # Each channel chain must join its two top ports with nothing but buffers
  # between. A top chain that entered a partition would break that.
  set crossing {}
  for {set bit 0} {$bit < 20} {incr bit} {
    set partition "u_ch[expr {$bit / 5}]"
    set chain [expr {$bit % 5}]
    set into [port_reach [[$block findBTerm "scan_in\[$bit\]"] getNet]]
    if {$into ne [list "$partition/scan_in\[$chain\]"]} { lappend crossing "scan_in\[$bit\] reaches $into" }
    set out [port_reach [[[$block findInst $partition] findITerm "scan_out\[$chain\]"] getNet]]
    if {$out ne [list "scan_out\[$bit\]"]} { lappend crossing "$partition/scan_out\[$chain\] reaches $out" }
  }
  result [expr {[llength $crossing] == 0}] \
    "no scan chain crosses a partition boundary ([llength $crossing] found) [lrange $crossing 0 3]"

  # LATENCY
  set latency ""
  foreach log $::env(JPE_BENCH_LOGS) {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[regexp {FIGURE latency_cycles (\d+)} $line -> cycles]} {
        if {$latency eq "" || $cycles > $latency} { set latency $cycles }
      }
    }
    close $file
  }
  if {$latency eq ""} {
    result 0 "latency: no bench log with FIGURE latency_cycles yet"
  } else {
    result [expr {$latency <= 14}] "latency $latency core cycles, at most 14"
  }

  # CLOCKS
  # A channel register sees the top's trunk to the partition's clock pin plus
  # the channel's own insertion delay.
  if {![has_tree $block]} {
    result 0 "top clock skew and balance: no clock tree in [file tail $::env(JPE_CHECK_DB)] yet"
  } else {
    load_timing
    set_propagated_clock [all_clocks]
    set arrivals [register_arrivals clk_core]
    set own [mean $arrivals]
    set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $own, $own - [tcl::mathfunc::min {*}$arrivals])}]
    result [expr {$spread <= 0.5}] [format "top clk_core insertion delay %.3f ns, every own register within %.3f ns of it, at most 0.5 ns (%s)" \
      $own $spread $where]
    set channel_arrivals {}
    foreach partition {u_ch0 u_ch1 u_ch2 u_ch3} {
      set trunk [arrival [get_pins $partition/clk_core]]
      lappend channel_arrivals [expr {$trunk + [dict get $channel internal_latency]}]
    }
    set offset [expr {[mean $channel_arrivals] - $own}]
    result [expr {abs($offset) <= 0.5}] [format "top registers balanced to the channels' registers: %+.3f ns apart, at most 0.5 ns (%s)" \
      $offset $where]
  }
}

# SPARE CELLS
# Both levels are held to the list that the placement wrote, and the channel
# also to its planned count.
set label [expr {$level eq "jpe_channel" ? "channel" : "top"}]
set channel_clusters 32   ;# plan, section Spare cells and metal changes
set spare_recipe {
  ff0 sg13g2_sdfrbp_1 ff1 sg13g2_sdfrbp_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 aoi0 sg13g2_a21oi_1 mux0 sg13g2_mux2_1 xor0 sg13g2_xor2_1 buf0 sg13g2_buf_2
  tie0 sg13g2_tielo tie1 sg13g2_tielo tie2 sg13g2_tielo
}

# Placement's list
set listed_cells [dict create]
set listed_clusters {}
set listed_revisions [dict create]
set ring_flop ""
if {[file exists $::env(JPE_SPARES)]} {
  set file [open $::env(JPE_SPARES)]
  while {[gets $file line] >= 0} {
    if {[regexp {^cluster (\S+)} $line -> cluster]} {
      lappend listed_clusters $cluster
    } elseif {[regexp {^  (\S+) (\S+) (\S+) (\S+)$} $line -> name master x y]} {
      dict set listed_cells $name [list $master $x $y]
    } elseif {[regexp {^revision (\S+) (\S+) (\S+) (\S+)$} $line -> bit net x y]} {
      dict set listed_revisions $bit [list $net $x $y]
    } elseif {[regexp {^ring (\S+) on ring_clk} $line -> ring_flop]} {
    }
  }
  close $file
} else {
  result 0 "$label spare list: no [file tail $::env(JPE_SPARES)]"
}

# Clusters in the database
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d\d)_([a-z]+\d)$} [$inst getName] -> cluster name]} {
    dict lappend spare_cells $cluster [list $name $inst]
  }
}
set spare_masters [dict create]
set spare_count 0
set tie_count 0
dict for {cluster members} $spare_cells {
  foreach member $members {
    set master [[[lindex $member 1] getMaster] getName]
    dict incr spare_masters $master
    if {[string match sg13g2_tie* $master]} { incr tie_count } else { incr spare_count }
  }
}

# Count and kinds
set listed [llength $listed_clusters]
set clusters [dict size $spare_cells]
if {$level eq "jpe_channel"} {
  set expected $channel_clusters
  set counted [expr {$clusters == $channel_clusters && $listed == $channel_clusters}]
} else {
  set expected $listed
  set counted [expr {$listed > 0 && $clusters == $listed}]
}
result $counted [format "%s spare clusters %d, planned %d (%d listed): %d spare cells, %.1f%% of the level's %d cells, and %d ties" \
  $label $clusters $expected $listed $spare_count [expr {100.0 * $spare_count / max(1, $cells)}] $cells $tie_count]
set kinds_ok 1
set counts {}
foreach master [lsort -unique [dict values $spare_recipe]] {
  set want [expr {$expected * [llength [lsearch -all -exact [dict values $spare_recipe] $master]]}]
  set have [expr {[dict exists $spare_masters $master] ? [dict get $spare_masters $master] : 0}]
  if {$have != $want} { set kinds_ok 0 }
  lappend counts "$master $have of $want"
  dict unset spare_masters $master
}
dict for {master have} $spare_masters {
  set kinds_ok 0
  lappend counts "$master $have of 0"
}
result $kinds_ok "$label spare cells by kind: [join $counts {, }]"
set recipe [lsort -stride 2 $spare_recipe]
set uneven {}
foreach cluster [lsort -unique [concat $listed_clusters [dict keys $spare_cells]]] {
  set found {}
  if {[dict exists $spare_cells $cluster]} {
    foreach member [dict get $spare_cells $cluster] {
      lappend found [lindex $member 0] [[[lindex $member 1] getMaster] getName]
    }
  }
  if {[lsort -stride 2 $found] ne $recipe} { lappend uneven $cluster }
}
result [expr {[llength $uneven] == 0}] \
  "$label spare clusters each with exactly their [dict size $spare_recipe] cells by name and kind: [llength $uneven] differ [lrange $uneven 0 3]"

# Against the list
# The list is written at placement, so a spare that a later step removed,
# resized or moved shows here.
set missing {}
set resized {}
set moved {}
set unlisted {}
dict for {name entry} $listed_cells {
  lassign $entry master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master} { lappend resized "$name [[$inst getMaster] getName]" }
  lassign [$inst getLocation] location_x location_y
  if {abs([um $block $location_x] - $x) > 0.005 || abs([um $block $location_y] - $y) > 0.005} { lappend moved $name }
}
dict for {cluster members} $spare_cells {
  foreach member $members {
    if {![dict exists $listed_cells ${cluster}_[lindex $member 0]]} { lappend unlisted ${cluster}_[lindex $member 0] }
  }
}
set differences [concat $missing $resized $moved $unlisted]
result [expr {[dict size $listed_cells] > 0 && [llength $differences] == 0}] \
  [format "%s spare cells against the placement's list: %d listed, %d missing, %d resized, %d moved, %d not listed %s" \
    $label [dict size $listed_cells] [llength $missing] [llength $resized] [llength $moved] [llength $unlisted] \
    [lrange $differences 0 3]]

# Connections
# A spare whose output drives a net is used by a metal change, and every
# input of it must then be connected. An unused spare keeps its inputs on its
# cluster's ties and its outputs open. Flops are dont_touch only once the
# tree has taken them as sinks.
set tree [has_tree $block]
set wrong {}
set loose {}
set used {}
set open_inputs {}
dict for {cluster members} $spare_cells {
  foreach member $members {
    lassign $member name inst
    if {[string match tie* $name]} {
      set net [[$inst findITerm L_LO] getNet]
      if {![$inst isDoNotTouch]} { lappend loose [$inst getName] }
      if {$net eq "NULL" || ![$net isDoNotTouch]} { lappend loose "[$inst getName]/L_LO" }
      continue
    }
    if {![$inst isDoNotTouch] && ($tree || ![string match ff* $name])} { lappend loose [$inst getName] }
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set driving 1 }
    }
    if {$driving} {
      lappend used [list [$inst getName] [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
          lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend wrong "[$inst getName]/$pin"
      } elseif {[string match ff* $name] && $pin eq "CLK"} {
        # One flop, the one that the list names, is on the ring clock.
        set clock [expr {[$inst getName] eq $ring_flop ? "ring_clk" : "clk_core"}]
        if {[clock_source $net] ne $clock} { lappend wrong "[$inst getName]/$pin" }
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ${cluster}_tie* [[$driver getInst] getName]]} {
          lappend wrong "[$inst getName]/$pin"
        }
      }
    }
  }
}
set used [lsort -dictionary -index 0 $used]
puts "$label spares used: [llength $used][expr {[llength $used] ? ", [join $used {, }]" : ""}]"
result [expr {[llength $wrong] == 0 && $ring_flop ne ""}] \
  "$label unused spare inputs on their cluster's ties, flop clocks on the clk_core tree and $ring_flop on the ring_clk tree, outputs open: [llength $wrong] pins differ [lrange $wrong 0 3]"
result [expr {[llength $open_inputs] == 0}] \
  "$label used spares [llength $used] with every input connected: [llength $open_inputs] inputs open [lrange $open_inputs 0 3]"

# Supplies: global_connect passes over dont_touch cells, so the flow joins
# these cells itself.
set unsupplied {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [kind $inst] ne "revision"} continue
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $unsupplied] == 0}] \
  "$label spare and revision cells on VDD and VSS: [llength $unsupplied] supply pins not [lrange $unsupplied 0 3]"
result [expr {[llength $loose] == 0}] \
  "$label spare gates[expr {$tree ? ", flops" : ""}], ties and tie nets dont_touch: [llength $loose] not [lrange $loose 0 3]"

# Distance
# From each cell's centre to the middle of each cluster as placed
set centres {}
dict for {cluster members} $spare_cells {
  set boxes [lmap member $members {[lindex $member 1] getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [list $cluster [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set radius [expr {$level eq "jpe_channel" ? 150.0 : 250.0}]
set radius_db [expr {$radius * [$block getDbUnitsPerMicron]}]
set farthest {-1 "" ""}
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master] || [regexp {^spare_\d\d_} [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest {}
  foreach centre $centres {
    lassign $centre cluster cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $cluster] }
  }
  if {$nearest eq {}} { set nearest {Inf none} }
  if {[lindex $nearest 0] > $radius_db} { incr beyond }
  if {[lindex $nearest 0] > [lindex $farthest 0]} { set farthest [list [lindex $nearest 0] [$inst getName] [lindex $nearest 1]] }
}
lassign $farthest distance name cluster
set distance [um $block $distance]
result [expr {$distance <= $radius}] [format "%s worst distance to a spare cluster centre %.1f um, from %s to %s, at most %.0f um (%d cells beyond)" \
  $label $distance $name $cluster $radius $beyond]

# Keep-outs
# At the top, the plain channels lie between the partitions and have no rows.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$level eq "jpe_top"} {
  lappend keepouts [list "plain channels" $column_x1 $column_y1 $column_x2 $column_y2]
}
set covered {}
dict for {cluster members} $spare_cells {
  foreach member $members {
    set inst [lindex $member 1]
    foreach keepout $keepouts {
      if {[overlaps [$inst getBBox] {*}[lrange $keepout 1 4]]} { lappend covered "[$inst getName] on [lindex $keepout 0]" }
    }
  }
}
result [expr {[llength $covered] == 0}] \
  "$label spare cells clear of macros, partitions, hard blockages[expr {$level eq "jpe_top" ? " and plain channels" : ""}]: [llength $covered] overlap [lrange $covered 0 1]"

# REVISION CELLS
# Bit n of the revision has its net on the tie-high cell where bit n of the
# expected value is set and on the tie-low cell where it is clear, and the
# other cell of the pair is open.
set revision [expr {[info exists ::env(JPE_REVISION)] ? $::env(JPE_REVISION) : 0}]
if {![string is integer -strict $revision] || $revision < 0 || $revision > 15} {
  error "JPE_REVISION $revision is not a revision from 0 to 15"
}
set revision_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_metal_rev[./])rev([0-3])_(lo|hi)$} [$inst getName] -> path bit side]} {
    dict set revision_cells $bit $side [list $path $inst]
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  if {![dict exists $revision_cells $bit lo] || ![dict exists $revision_cells $bit hi]} {
    result 0 "$label revision bit $bit: tie-low or tie-high cell missing"
    continue
  }
  lassign [dict get $revision_cells $bit lo] path low
  set high [lindex [dict get $revision_cells $bit hi] 1]
  set low_box [$low getBBox]
  set high_box [$high getBBox]
  set row [expr {[$low_box yMin] == [$high_box yMin]}]
  set gap [um $block [expr {[$high_box xMin] - [$low_box xMax]}]]
  if {($revision >> $bit) & 1} {
    set tied [$high findITerm L_HI]
    set untied [$low findITerm L_LO]
  } else {
    set tied [$low findITerm L_LO]
    set untied [$high findITerm L_HI]
  }
  set net [$tied getNet]
  set loads 0
  set net_name none
  if {$net ne "NULL"} {
    set net_name [$net getName]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  set other_open [expr {[$untied getNet] eq "NULL"}]
  lassign [$low getLocation] location_x location_y
  set as_listed 0
  if {[dict exists $listed_revisions $path$bit]} {
    lassign [dict get $listed_revisions $path$bit] listed_net listed_x listed_y
    set as_listed [expr {$listed_net eq $net_name && abs([um $block $location_x] - $listed_x) <= 0.005
                         && abs([um $block $location_y] - $listed_y) <= 0.005}]
  }
  result [expr {$row && $gap >= 0 && $gap <= 3.0 && $loads > 0 && $other_open && $as_listed}] \
    [format "%s revision %d bit %d: %srev%d_lo and _hi %s, tie-high %.2f um right of the tie-low (at most 3 um), %s on %s, fanout %d, %s %s, %s" \
      $label $revision $bit $path $bit [expr {$row ? "in one row" : "in different rows"}] $gap $net_name \
      [[$tied getMTerm] getName] $loads [[$untied getMTerm] getName] [expr {$other_open ? "open" : "connected"}] \
      [expr {$as_listed ? "as listed" : "not as listed"}]]
}

if {$failures} {
  puts "TARGETS $level: $failures failed"
  exit 1
}
puts "TARGETS $level: all passed"
