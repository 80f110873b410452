# METAL-ONLY CHANGE
# Reads a level's routed base database (JPE_BASE), applies a change script
# (JPE_CHANGE) that may only connect and disconnect pins of cells that are
# already in the base, routes the nets that it changed again and keeps every
# other wire, and writes the changed database to JPE_BUILD/13_metal.odb.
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
set file [open $::env(JPE_BUILD)/reports/changed_nets.txt w]
foreach name $changed {
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  puts $file "net $name"
  puts $file "  before: [join $before {, }]"
  puts $file "  after:  [join [dict get $pins_after $name] {, }]"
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
global_route -end_incremental -congestion_report_file $::env(JPE_BUILD)/reports/congestion_metal.rpt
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
global_connect
check_placement -verbose
write_db $::env(JPE_BUILD)/13_metal.odb
