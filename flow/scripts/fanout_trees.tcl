# FANOUT TREES
# Sourced by detail_place.tcl on the legal placement, before the first design
# repair. repair_design splits a net over the fanout limit eight loads at a
# time from the far end, and on a net of several hundred loads that left a
# series chain of buf_1 (twelve on the reorder select in release 1.3, seven on
# the channel's core reset in a trial of release 1.5). Each net over the
# limit gets a tree here instead: its loads are split by
# recursive bisection of their places into groups of at most tree_fanout, one
# buffer drives each group from the group's centre, and the buffers are
# grouped again until the driver is within the limit. A tree of N loads is
# ceil(log8 N) - 1 buffers deep, three for the core reset's 772 loads.
set tree_fanout 8        ;# the slow Liberty's default_max_fanout
# A leaf buffer drives at most eight loads within a few tens of um, and a
# buf_2 does that well; the levels above drive buffers spread further apart.
set leaf_cell sg13g2_buf_2
set branch_cell sg13g2_buf_4
set tree_dbu [$block getDbUnitsPerMicron]

# Loads as {pin x y}, split along the longer side at the median until each
# group holds at most tree_fanout
proc tree_split {loads} {
  if {[llength $loads] <= $::tree_fanout} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  # whole groups of tree_fanout on the first side, so that no group is thin
  set groups [expr {([llength $sorted] + $::tree_fanout - 1) / $::tree_fanout}]
  set half [expr {(($groups + 1) / 2) * $::tree_fanout}]
  return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]]] \
                 [tree_split [lrange $sorted $half end]]]
}

# Signal nets over the limit, driven by a cell. Clock nets (any load on a
# clock pin) are the tree builder's, port nets have their port buffer, and tie
# nets are shared later.
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  if {[llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[string match *CLK [[$iterm getMTerm] getName]]} { set clock 1 }
    }
  }
  if {$driver eq "" || $clock || [llength $loads] <= $tree_fanout} continue
  if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  lappend tree_nets [list $net $loads]
}

# BUFFERS
set tree_buffers 0
set tree_depths {}
foreach entry $tree_nets {
  lassign $entry net iterms
  set name [$net getName]
  set loads {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  set depth 0
  while {[llength $loads] > $tree_fanout} {
    set next {}
    foreach group [tree_split $loads] {
      set pins [lmap load $group {sta::find_pin [lindex $load 0]}]
      set x [expr {([tcl::mathfunc::min {*}[lmap load $group {lindex $load 1}]] + \
                    [tcl::mathfunc::max {*}[lmap load $group {lindex $load 1}]]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}[lmap load $group {lindex $load 2}]] + \
                    [tcl::mathfunc::max {*}[lmap load $group {lindex $load 2}]]) / 2.0}]
      if {"NULL" in $pins || "" in $pins} { error "fanout tree of $name: a load pin is not found" }
      insert_buffer -buffer_cell [expr {$depth == 0 ? $leaf_cell : $branch_cell}] -load_pins $pins \
        -location [list [expr {$x / $tree_dbu}] [expr {$y / $tree_dbu}]] \
        -buffer_name fanout_tree_ -net_name fanout_tree_net_
      incr tree_buffers
      # insert_buffer numbers the names itself, so the buffer is found as the
      # new driver of the group's first load
      set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
      if {![string match fanout_tree_* [$buffer getName]]} { error "fanout tree of $name: no new buffer found" }
      lappend next [list "[$buffer getName]/A" [expr {round($x)}] [expr {round($y)}]]
    }
    set loads $next
    incr depth
  }
  lappend tree_depths "$name [llength $iterms] loads, depth $depth"
}
puts "Fanout trees: [llength $tree_nets] nets over $tree_fanout loads, $tree_buffers buffers"
foreach line $tree_depths { puts "  $line" }
