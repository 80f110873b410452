# SETUP ON EXTRACTED WIRES
# Sourced by both ECO stages after repair_timing, with the routed database's
# extracted parasitics read. repair_timing estimates the wires of each net
# that it looks at again from the placement, and that estimate reads a long
# net driven by a small gate far lighter than extraction does. In release
# 1.6 the channel's worst path ended in a nand3_1 driving 144 fF over 514 um
# with a slew of 1.95 ns (+0.404 ns against the project's +0.50), and the
# top's in an a21oi_1 driving 115 fF (1.49 ns, +0.103 against +0.25), and
# repair_timing left both, since its own estimate put them above its margin.
#
# Here the extracted wires decide. Each path under setup_extracted_margin,
# worst first, is read stage by stage, and its output with the largest slew
# over setup_slew_limit on a load over setup_load_limit is mended: a buffer
# or inverter is sized up one step, any other gate gets a buffer beside it
# that drives the whole net. Rounds repeat while a path still has such a
# stage, with the new nets estimated from the placement.
# Set by the caller: setup_extracted_margin (ns).
set setup_slew_limit 0.45      ;# ns at the slow corner
set setup_load_limit 0.030e-12 ;# F
set setup_rounds 6
set setup_paths 300
set setup_scene [sta::find_scene slow]
set setup_dbu [$block getDbUnitsPerMicron]
set setup_steps {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
}

# The stage to mend on one path: {slew pin} or {}
proc setup_stage {path_end} {
  set worst {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} continue
    if {[regexp {^(spare_|input\d|output\d|clkbuf|clkload|clock_)} [$inst getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $::setup_slew_limit} continue
    set net [get_nets -of_objects $pin]
    if {[$net capacitance $::setup_scene max] <= $::setup_load_limit} continue
    if {$worst eq {} || $slew > [lindex $worst 0]} { set worst [list $slew $pin] }
  }
  return $worst
}

set setup_mended 0
set setup_buffers 0
for {set round 0} {$round < $setup_rounds} {incr round} {
  set stages [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_extracted_margin \
                      -group_path_count $setup_paths -endpoint_path_count 1 -sort_by_slack] {
    set stage [setup_stage $path_end]
    if {$stage eq {}} continue
    lassign $stage slew pin
    set name [get_full_name $pin]
    if {![dict exists $stages $name]} {
      dict set stages $name [list $slew [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {[dict size $stages] == 0} break
  dict for {name entry} $stages {
    lassign $entry slew slack endpoint
    set pin [sta::find_pin $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set net [get_full_name [get_nets -of_objects $pin]]
    set load [expr {[[get_nets $net] capacitance $setup_scene max] * 1e15}]
    if {[dict exists $setup_steps $master]} {
      set bigger [dict get $setup_steps $master]
      replace_cell [$inst getName] $bigger
      set action "$master to $bigger"
    } else {
      set cell [expr {$load > 150 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -net $net \
        -location [list [expr {$x / double($setup_dbu)}] [expr {$y / double($setup_dbu)}]] \
        -buffer_name buffer_setup_ -net_name buffer_setup_net_
      incr setup_buffers
      set action "$cell after the $master"
    }
    puts [format "Setup on extracted wires, round %d: %s (%.0f fF, slew %.3f ns) on the path to %s at %+.3f ns: %s" \
      [expr {$round + 1}] $name $load $slew $endpoint $slack $action]
    incr setup_mended
  }
}
puts "Setup on extracted wires: $setup_mended stages mended, $setup_buffers buffers, margin $setup_extracted_margin ns"
report_worst_slack -max -digits 3
