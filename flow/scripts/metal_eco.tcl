# METAL-ONLY CHANGE
# Reads a level's routed base database (JPE_BASE), applies a change script
# (JPE_CHANGE) that may only connect and disconnect pins of cells that are
# already in the base or name nets to be routed again, routes the nets that
# it changed again and keeps every other wire, and writes the changed
# database to JPE_BUILD/13_metal.odb.
# final.tcl, the stream and the view scripts then take it as they take the
# base (integration notes, section Spare cells and the metal revision).
#
# No cell is added, removed, moved, resized or swapped, fill and decap cells
# included: the stage fails if the change script does any of that, so the
# base layers stay as they were.
source $::env(JPE_ROOT)/flow/scripts/libraries.tcl
read_db $::env(JPE_BASE)
set ::clock_tree_built 1
read_sdc $::env(JPE_ROOT)/constraints/$::env(JPE_LEVEL)/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# CELLS AND CONNECTIONS OF THE BASE
proc cell_table {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list "port [$bterm getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set cells_before [cell_table $block]
set pins_before [net_pins $block]

# THE CHANGE
# The script calls these procedures only.
proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "change script: no cell $name in the base" }
  return $inst
}
proc eco_pin {inst_name pin_name} {
  set iterm [[eco_instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} { error "change script: cell $inst_name has no pin $pin_name" }
  return $iterm
}
# Spare, revision and tie cells and their nets are dont_touch, which bars
# any connection (ODB-0369, ODB-0370); the flag is lifted for each edit and
# set again.
proc eco_edit {iterm net script} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  set held_net [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$net ne "NULL"} { $net setDoNotTouch 0 }
  uplevel 1 $script
  $inst setDoNotTouch $held_inst
  if {$net ne "NULL"} { $net setDoNotTouch $held_net }
}
# Takes a pin off its net
proc eco_disconnect {inst_name pin_name} {
  set iterm [eco_pin $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "change script: $inst_name/$pin_name is not connected" }
  puts "ECO: disconnect $inst_name/$pin_name from [$net getName]"
  eco_edit $iterm $net {$iterm disconnect}
}
# Puts a pin on a net of the base, or on a new net of that name
proc eco_connect {inst_name pin_name net_name} {
  set iterm [eco_pin $inst_name $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    error "change script: $inst_name/$pin_name is still on [[$iterm getNet] getName]; disconnect it first"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    puts "ECO: new net $net_name"
  }
  puts "ECO: connect $inst_name/$pin_name to $net_name"
  eco_edit $iterm $net {$iterm connect $net}
}
# The net on a pin, for scripts that move a net from one pin to another
proc eco_net_of {inst_name pin_name} {
  set net [[eco_pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} { error "change script: $inst_name/$pin_name is not connected" }
  return [$net getName]
}
# Routes a net of the base again, with its pins unchanged
proc eco_reroute {net_name} {
  if {[$::block findNet $net_name] eq "NULL"} { error "change script: no net $net_name in the base" }
  if {$net_name ni $::rerouted} {
    lappend ::rerouted $net_name
    puts "ECO: reroute $net_name"
  }
}
# Routes the net on a pin again so that its wire comes down to the pin from
# layer in the pin's own routing cell. The net's wires below that layer then
# reach the gate only through it, so the gate's antenna ratio on the lower
# layers no longer counts them. A metal change cannot add a diode.
proc eco_jumper {inst_name pin_name layer} {
  set iterm [eco_pin $inst_name $pin_name]
  if {[$iterm getNet] eq "NULL"} { error "change script: $inst_name/$pin_name is not connected" }
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} { error "change script: no layer $layer" }
  eco_reroute [[$iterm getNet] getName]
  lappend ::jumpers [list $iterm $layer]
  puts "ECO: jumper on $layer to $inst_name/$pin_name"
}
set rerouted {}
set jumpers {}

# Incremental global routing starts before the change, so that it sees the
# nets that the script creates and reconnects (a net made before it was left
# without a route in the first rehearsal).
global_route -start_incremental
puts "Change script: $::env(JPE_CHANGE)"
source $::env(JPE_CHANGE)

# Cells: the same names, kinds, places, orientations and status
set cells_after [cell_table $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "the change added or removed cells: [dict size $cells_before] before, [dict size $cells_after] after"
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} {
    error "the change altered cell $name"
  }
}

# Nets whose pins changed. A net left with no pin at all is removed.
set pins_after [net_pins $block]
set changed {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  lappend changed $name
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} { error "the change removed net $name" }
}
foreach name $rerouted {
  if {$name ni $changed} { lappend changed $name }
}
set file [open $::env(JPE_BUILD)/reports/changed_nets.txt w]
foreach name $changed {
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  puts $file "net $name"
  puts $file "  before: [join $before {, }]"
  puts $file "  after:  [join [dict get $pins_after $name] {, }]"
  if {$name in $rerouted} { puts $file "  rerouted" }
}
foreach jumper $jumpers {
  lassign $jumper iterm layer
  puts $file "jumper on $layer to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $file
puts "Nets changed by the script: [llength $changed]"
if {[llength $changed] == 0} { error "the change script changed no net" }

# ROUTING OF THE CHANGED NETS
# The global router routes only the nets without wires, and the detailed
# router connects them to the wires that stay. A net left without a pin
# loses its wires and is removed.
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    puts "Net $name has no pin left and is removed"
  }
}
foreach name $rerouted {
  grt::add_net_to_route [$block findNet $name]
}
global_route -end_incremental -congestion_report_file $::env(JPE_BUILD)/reports/congestion_metal.rpt

# JUMPERS
# The guide that brings the route along the pin layer to the pin moves up
# to the jumper layer, and the guides that it covered on lower layers go.
# The pin's routing cell and each cell where the moved guide meets the rest
# of the route get a guide on every layer in between, for the via stack.
proc guide_box {guide} {
  set box [$guide getBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc add_guides {net box from to} {
  set tech [ord::get_db_tech]
  set rect [odb::Rect]
  $rect init {*}$box
  set guides {}
  for {set level $from} {$level < $to} {incr level} {
    lappend guides [odb::dbGuide_create $net [$tech findRoutingLayer $level] \
      [$tech findRoutingLayer [expr {$level + 1}]] $rect false]
  }
  return $guides
}
foreach jumper $jumpers {
  lassign $jumper iterm layer
  set net [$iterm getNet]
  set top_layer [[ord::get_db_tech] findLayer $layer]
  set top [$top_layer getRoutingLevel]
  set pin [$iterm getBBox]
  set pin_x [$pin xCenter]
  set pin_y [$pin yCenter]
  set approach {}
  foreach guide [$net getGuides] {
    lassign [guide_box $guide] x0 y0 x1 y1
    if {[$guide isConnectedToTerm] && [[$guide getLayer] getRoutingLevel] < $top
        && $x0 <= $pin_x && $pin_x <= $x1 && $y0 <= $pin_y && $pin_y <= $y1} {
      set approach $guide
    }
  }
  if {$approach eq ""} { error "no guide of [$net getName] reaches the pin of the jumper" }
  if {[[$approach getLayer] getDirection] ne [$top_layer getDirection]} {
    error "jumper layer $layer does not run the way of the guide on [[$approach getLayer] getName]"
  }
  set pin_level [[$approach getLayer] getRoutingLevel]
  lassign [guide_box $approach] ax0 ay0 ax1 ay1
  set cell [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  set cx [expr {$ax0 + ($pin_x - $ax0) / $cell * $cell}]
  set cy [expr {$ay0 + ($pin_y - $ay0) / $cell * $cell}]
  set pin_cell [list $cx $cy [expr {$cx + $cell}] [expr {$cy + $cell}]]
  set joints {}
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    lassign [guide_box $guide] x0 y0 x1 y1
    if {$level < $top && $ax0 <= $x0 && $x1 <= $ax1 && $ay0 <= $y0 && $y1 <= $ay1} {
      odb::dbGuide_destroy $guide
    } elseif {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
      set joint [list [expr {max($x0, $ax0)}] [expr {max($y0, $ay0)}] [expr {min($x1, $ax1)}] [expr {min($y1, $ay1)}]]
      if {$joint ne $pin_cell} { lappend joints [list $joint $level] }
    }
  }
  set rect [odb::Rect]
  $rect init $ax0 $ay0 $ax1 $ay1
  odb::dbGuide_create $net $top_layer $top_layer $rect false
  foreach joint $joints {
    lassign $joint box level
    add_guides $net $box [expr {min($level, $top)}] [expr {max($level, $top)}]
  }
  [lindex [add_guides $net $pin_cell $pin_level $top] 0] setIsConnectedToTerm true
  puts "Jumper: [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $layer"
  foreach guide [$net getGuides] {
    puts "  guide [[$guide getLayer] getName] [guide_box $guide]"
  }
}

set route_report $::env(JPE_BUILD)/reports/metal_drc.rpt
detailed_route -output_drc $route_report -verbose 1

# Every changed net with two pins or more must have its wires again.
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "changed net $name was not routed"
  }
}

# The rerouted nets can break the antenna rule. A diode would be a new cell,
# so the change fails here and must be routed another way. Nets that the
# change did not touch are reported, and judged by sign-off, but do not stop
# the stage.
set broken {}
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} continue
  if {[check_antennas -net $name]} { lappend broken $name }
}
set others [check_antennas -report_file $::env(JPE_BUILD)/reports/antennas_metal.txt]
puts "Antenna violations: [llength $broken] changed nets; $others nets in the whole level"
if {[llength $broken] > 0} {
  error "the changed nets [join $broken {, }] break the antenna rule"
}
# SCAN CHAINS
# Traced on the changed layout from each scan_in port to the next SCD pin or
# the scan_out port, through any buffer, delay cell or inverter between, so
# that the report shows a flop that the change joined to a chain. The base's
# report gives the chains' clocks.
proc chain_reach {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$depth > 0 && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[chain_reach [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set base_chains [file join [file dirname $::env(JPE_BASE)] reports scan_chains.txt]
if {[file exists $base_chains]} {
  set file [open $base_chains]
  set domains [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) flops} $line -> bit domain count]} {
      dict set domains $bit [list $domain $count]
    }
  }
  close $file
  set report [open $::env(JPE_BUILD)/reports/scan_chains.txt w]
  dict for {bit entry} $domains {
    lassign $entry domain count
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set order {}
    while {1} {
      set found [lsearch -all -inline -index 0 [chain_reach $net 6] flop]
      set ports [lsearch -all -inline -exact [lmap item [chain_reach $net 6] {lindex $item 1}] "scan_out\[$bit\]"]
      if {[llength $found] == 0 && [llength $ports] == 1} break
      if {[llength $found] != 1} {
        error "scan chain $bit: [llength $found] scan inputs reached from net [$net getName]"
      }
      set inst [lindex $found 0 1]
      lappend order [$inst getName]
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL" || [llength $order] > 2000} { error "scan chain $bit ends at [$inst getName]" }
    }
    puts $report "chain $bit $domain [llength $order] flops"
    foreach name $order {
      puts $report "  $name"
    }
    puts "Scan chain $bit on $domain: [llength $order] flops (base $count)"
  }
  close $report
}

global_connect
check_placement -verbose
write_db $::env(JPE_BUILD)/13_metal.odb
