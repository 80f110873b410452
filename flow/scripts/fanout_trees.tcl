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
#
# The net's own driver takes loads directly as long as it stays within the
# limit: the groups under it are opened, the smallest first, while the
# driver's pins stay at most tree_fanout. A net of 9 to 15 loads so gets one
# buffer instead of two. Release 1.6's channel had 1,584 tree buffers on 379
# nets, of which 347 drove a group that the net's driver could have taken
# (runs record "Release 1.7").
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

# PLAN
# An item is {payload x y}: payload {L pin} for a load, {B items} for a buffer
# over its items at their group's centre.
proc tree_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc tree_plan {loads} {
  set items [lmap load $loads {list [list L [lindex $load 0]] [lindex $load 1] [lindex $load 2]}]
  while {[llength $items] > $::tree_fanout} {
    set next {}
    foreach group [tree_split $items] {
      lassign [tree_centre $group] x y
      lappend next [list [list B $group] $x $y]
    }
    set items $next
  }
  # The driver opens its smallest buffer while its pins stay within the limit.
  while {1} {
    set smallest {}
    set index 0
    foreach item $items {
      lassign [lindex $item 0] kind children
      if {$kind eq "B" && ($smallest eq {} || [llength $children] < [lindex $smallest 0])} {
        set smallest [list [llength $children] $index]
      }
      incr index
    }
    if {$smallest eq {} || [llength $items] - 1 + [lindex $smallest 0] > $::tree_fanout} break
    set index [lindex $smallest 1]
    set items [concat [lrange $items 0 [expr {$index - 1}]] [lindex $items $index 0 1] \
                      [lrange $items [expr {$index + 1}] end]]
  }
  return $items
}

# BUFFERS
# Each buffer is inserted after the buffers under it, on the net's own name:
# every pin of the tree is on the original net until its buffer is inserted.
proc tree_insert {net_name item} {
  lassign $item payload x y
  lassign $payload kind children
  set pins {}
  set leaf 1
  foreach child $children {
    lassign [lindex $child 0] child_kind child_payload
    if {$child_kind eq "L"} {
      lappend pins $child_payload
    } else {
      set leaf 0
      lappend pins "[tree_insert $net_name $child]/A"
    }
  }
  set found [lmap pin $pins {sta::find_pin $pin}]
  if {"NULL" in $found || "" in $found} { error "fanout tree of $net_name: a load pin is not found" }
  insert_buffer -buffer_cell [expr {$leaf ? $::leaf_cell : $::branch_cell}] -load_pins $found \
    -location [list [expr {$x / double($::tree_dbu)}] [expr {$y / double($::tree_dbu)}]] \
    -buffer_name fanout_tree_ -net_name fanout_tree_net_
  incr ::tree_buffers
  # insert_buffer numbers the names itself, so the buffer is found as the new
  # driver of the group's first load
  set buffer [[[[sta::sta_to_db_pin [lindex $found 0]] getNet] getFirstOutput] getInst]
  if {![string match fanout_tree_* [$buffer getName]]} { error "fanout tree of $net_name: no new buffer found" }
  return [$buffer getName]
}
proc tree_depth {items} {
  set depth 0
  foreach item $items {
    lassign [lindex $item 0] kind children
    if {$kind eq "B"} { set depth [expr {max($depth, 1 + [tree_depth $children])}] }
  }
  return $depth
}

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
  set before $tree_buffers
  set items [tree_plan $loads]
  set direct 0
  foreach item $items {
    if {[lindex $item 0 0] eq "B"} {
      tree_insert $name $item
    } else {
      incr direct
    }
  }
  lappend tree_depths "$name [llength $iterms] loads, depth [tree_depth $items], [expr {$tree_buffers - $before}] buffers, $direct loads on the driver"
}
puts "Fanout trees: [llength $tree_nets] nets over $tree_fanout loads, $tree_buffers buffers"
foreach line $tree_depths { puts "  $line" }
