set jpe_input 10_tree
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
} else {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock arrival at an instance pin in ns, the mean of early and late
proc arrival {name corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $times clk_core $corner] * 1e9}]
}

# EARLY BRANCH
# The branch starts at the clock port, ahead of the register tree. In the
# partition the SRAM clock pins must see the edge about 0.9 ns before the
# register mean at the slow corner, which covers the SRAM input hold and gives
# the read a longer cycle. At the top the partition clock pins lead the top's
# registers by the partition's own insertion delay, as its slow timing view
# gives it as its mean register arrival, so that the partition's registers
# and the top's are balanced.
set early_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    set names {A_CLK A_BIST_CLK}
  } elseif {$master eq "jpe_channel"} {
    set names {clk_core}
  } else {
    continue
  }
  foreach name $names {
    set pin [$inst findITerm $name]
    if {[$pin getNet] eq "NULL"} { lappend early_pins $pin }
  }
}

if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set target 0.9
} else {
  set view [lsearch -inline $::env(JPE_SLOW_LIBS) *jpe_channel_slow.lib]
  set figures [open [file rootname $view].clock]
  set target [dict get [read $figures] clk_core]
  close $figures
  puts "Partition insertion delay from [file rootname $view].clock: $target ns"
}

if {[llength $early_pins] > 0} {
  foreach pin $early_pins { $pin connect $clock_net }
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  set port_box [$clock_port getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  set names {}
  foreach pin $early_pins { lappend names [pin_name $pin] }

  # The branch root is a small buffer, because the builder skips a net that
  # is already driven by one of its own clock buffers.
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$clock_net getName] -load_pins [get_pins $names] \
    -location [list 20.0 $port_y] -buffer_name early_clock_root -net_name early_clk
  set early_net [[lindex $early_pins 0] getNet]
  set early_head [[$early_net getFirstOutput] getInst]
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list sg13g2_buf_16 -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none \
    -clk_nets [$early_net getName]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set register_heads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $early_head} { lappend register_heads [$iterm getInst] }
  }

  for {set round 0} {$round < 8} {incr round} {
    set register_mean [mean_clock_arrival clk_core slow]
    set early_mean 0.0
    foreach name $names {
      set early_mean [expr {$early_mean + [arrival $name slow]}]
    }
    set early_mean [expr {$early_mean / [llength $names]}]
    set error [expr {$register_mean - $early_mean - $target}]
    puts [format "Early branch round %d: registers %.3f ns, early pins %.3f ns, advance %.3f ns" \
      $round $register_mean $early_mean [expr {$register_mean - $early_mean}]]
    if {abs($error) < 0.1} break
    if {abs($error) > 0.9} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {abs($error) > 0.45} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {abs($error) > 0.2} {
      set cell sg13g2_buf_2
    } else {
      set cell sg13g2_buf_8
    }

    # The branch is too early: delay it. The registers are too early:
    # delay everything else that the port drives. The stage goes beside the
    # cell that it drives, so that it adds no long wire.
    if {$error > 0} {
      set heads [list $early_head]
    } else {
      set heads $register_heads
    }
    set loads {}
    foreach head $heads {
      lappend loads [pin_name [$head findITerm A]]
    }
    set location [[lindex $heads 0] getLocation]
    insert_buffer -buffer_cell $cell -net [$clock_net getName] -load_pins [get_pins $loads] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name clock_delay
    set stage [[[[[lindex $heads 0] findITerm A] getNet] getFirstOutput] getInst]
    if {$error > 0} {
      set early_head $stage
    } else {
      set register_heads [list $stage]
    }
    estimate_parasitics -placement
  }
}

# PORT BUFFER
# The partition's clock pin sits on its west edge and the branch heads near
# the middle. A buffer at the pin drives that wire, so that the edge at the
# heads does not hang on the top's driver and its wire, and the insertion in
# the timing views holds in place.
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads [pin_name $iterm] }
  }
  set dbu [$block getDbUnitsPerMicron]
  set port_box [$clock_port getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$clock_net getName] -load_pins [get_pins $loads] \
    -location [list 10.0 [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]] \
    -buffer_name clock_port_buffer -net_name clk_core_buffered
  estimate_parasitics -placement
  puts "Clock port buffer drives [llength $loads] branch heads"
}

# PORT BUDGETS
# Port delays count from the mean register arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(JPE_ROOT)/constraints/$::env(JPE_LEVEL)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at
# both. The hold margin covers the step from placement to extracted wires.
set_placement_padding -global -left 1 -right 1
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
set after_setup [llength [$block getInsts]]
# At the top the tree's long wires scale less between corners than the
# partition's own tree, so a top balanced at the slow corner captures the
# partition outputs about 1.2 ns late at the fast corner. Hold repair covers
# it, which takes more buffers than the default share of the top's cells.
repair_timing -hold -hold_margin 0.06 -allow_setup_violations -max_buffer_percent 60 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
check_setup -verbose
report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay min -group_path_count 5 -format end -corner slow

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cells }
}
set file [open $::env(JPE_BUILD)/reports/clock_tree.txt w]
puts $file "cells $cells"
puts $file "hold buffers $hold_buffers"
foreach corner {slow fast} {
  foreach clock {clk_core ring_clk} {
    puts $file [format "%s %s register mean %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
  }
  if {[llength $early_pins] > 0} {
    set register_mean [mean_clock_arrival clk_core $corner]
    foreach name $names {
      puts $file [format "%s %s arrival %.3f ns, advance %.3f ns" $name $corner [arrival $name $corner] \
        [expr {$register_mean - [arrival $name $corner]}]]
    }
  }
  if {$::env(JPE_LEVEL) eq "jpe_channel"} {
    set worst 1e9
    foreach inst [get_cells *u_macro] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[string match *A_BIST* $name] || [string match *CLK $name] || [string match *A_DLY $name]} continue
        set path [find_timing_paths -to $pin -path_delay min -scenes $corner]
        if {[llength $path] == 0} continue
        set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
      }
    }
    puts $file [format "SRAM input hold %s worst slack %.3f ns" $corner $worst]
  }
  puts $file [format "setup %s worst slack %.3f ns" $corner [sta::worst_slack -max -corner $corner]]
  puts $file [format "hold %s worst slack %.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}
close $file
puts [exec cat $::env(JPE_BUILD)/reports/clock_tree.txt]

write_db $::env(JPE_BUILD)/10_cts.odb
