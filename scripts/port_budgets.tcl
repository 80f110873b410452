# LIBRARIES AND LAYOUT
read_liberty $::env(JPE_CELL_LIB)
read_liberty $::env(JPE_CHANNEL_LIB)
read_verilog $::env(JPE_TOP_NETLIST)
link_design jpe_top
read_spef $::env(JPE_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(JPE_ROOT)/constraints/jpe_top/func.sdc
set_propagated_clock [all_clocks]
set period 8.695
set budget [expr {0.55 * $period}]

# REFERENCE
# The partition's port delays count from the mean register clock arrival,
# here the mean over the top's own clk_core flops.
set sum 0.0
set count 0
foreach pin [get_pins */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} {
  error "no clocked flop found in the top"
}
set mean [expr {$sum / $count}]
puts [format "top flops %d, mean clock arrival %.3f ns" $count $mean]

# OUTSIDE DELAY PER PORT GROUP
# An input uses its arrival at the partition pin past the reference. An
# output uses the time from its required time at the pin to the next edge's
# reference. Scan and ring ports are judged at the 40 ns clock, and the test
# controls are held by case analysis in func mode.
set worst [dict create]
foreach pin [get_pins u_ch*/*] {
  set name [get_full_name $pin]
  regexp {^u_ch\d/([a-z_]+)} $name -> group
  if {$group in {clk_core ring_clk rst_core_n ring_rst_n ring_in ring_out scan_in scan_out scan_en test_mode}} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e6} {
    error "$name is not timed"
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {[get_property $pin direction] eq "input"} {
    set key "input $group"
    set outside [expr {$arrival - $mean}]
  } else {
    set key "output $group"
    set outside [expr {$period + $mean - $arrival - $slack}]
  }
  if {![dict exists $worst $key] || [lindex [dict get $worst $key] 0] < $outside} {
    dict set worst $key [list $outside $name]
  }
}
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] outside name
  puts [format "%-18s %6.3f ns of %.3f ns outside (%s)" $key $outside $budget $name]
}
