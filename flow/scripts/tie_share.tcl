# TIE LIMITS
# L_HI and L_LO carry no limits of their own, so the slow library's defaults
# hold (8 loads, 0.3 pF and 2.51 ns), and the SRAM pins allow 0.6 ns. Six loads
# leave two pins for antenna diodes. Six RESET_B pins (5.2 fF) and a star of
# 6 x 40 um of Metal2 (0.17 fF/um, 2.5 ohm/um) give 72 fF and an RC below 0.05 ns.
# Even with all 240 um on one gate (0.33 um2) the antenna ratio is 147, under 200.
set tie_fanout 6
set tie_reach 40.0 ;# um from the tie to each load pin, Manhattan

proc tie_count {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} { dict incr counts $master }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  return "$total ([join [lmap {master count} $counts {format "%s %d" $master $count}] {, }])"
}

puts "Tie cells before sharing: [tie_count $block]"

# LOADS BY TIE TYPE
# Only a tie that drives exactly one pin and no port is shared, so that every
# load of a shared net has been placed in its group.
set dbu [$block getDbUnitsPerMicron]
set loads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
  set pins [$net getITerms]
  if {[llength $pins] != 2} continue
  foreach pin $pins {
    if {[$pin getInst] ne $inst} { set load $pin }
  }
  lassign [$load getAvgXY] found x y
  if {!$found} {
    set box [[$load getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict lappend loads $master [list $load $inst $x $y]
}

# GROUPS
# Each free load, taken west to east, seeds a group of its nearest free
# neighbours within reach. Loads beyond reach of the centroid then leave,
# farthest first. The seed always stays, because the centroid of points within
# reach of it is within reach too.
set reach [expr {round($tie_reach * $dbu)}]
set groups {}
dict for {master members} $loads {
  set sorted [lsort -integer -index 2 $members]
  set count [llength $sorted]
  set taken [lrepeat $count 0]
  for {set seed 0} {$seed < $count} {incr seed} {
    if {[lindex $taken $seed]} continue
    lassign [lindex $sorted $seed] - - seed_x seed_y
    set near [list [list $seed 0]]
    for {set index [expr {$seed + 1}]} {$index < $count} {incr index} {
      lassign [lindex $sorted $index] - - x y
      if {$x - $seed_x > $reach} break
      if {[lindex $taken $index]} continue
      set distance [expr {$x - $seed_x + abs($y - $seed_y)}]
      if {$distance <= $reach} { lappend near [list $index $distance] }
    }
    set group [lmap entry [lrange [lsort -integer -index 1 $near] 0 [expr {$tie_fanout - 1}]] {lindex $entry 0}]

    # centroid and farthest load
    while {1} {
      set sum_x 0
      set sum_y 0
      foreach index $group {
        lassign [lindex $sorted $index] - - x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set farthest 0
      set farthest_distance -1
      foreach index $group {
        lassign [lindex $sorted $index] - - x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance > $farthest_distance} {
          set farthest $index
          set farthest_distance $distance
        }
      }
      if {$farthest_distance <= $reach} break
      set group [lsearch -all -inline -not -exact $group $farthest]
    }

    foreach index $group {
      lset taken $index 1
    }
    lappend groups [list [lmap index $group {lindex $sorted $index}] $centre_x $centre_y $farthest_distance]
  }
}

# RECONNECTION
# The seed's tie drives the whole group from the centroid. A tie left with its
# own load alone also moves, because earlier placement steps may have taken the
# load away from it. A centroid on a macro or partition moves to its nearest
# edge, and legalization finds the row.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set largest 0
set longest 0
foreach group $groups {
  lassign $group members x y distance
  set largest [expr {max($largest, [llength $members])}]
  set longest [expr {max($longest, $distance)}]
  set tie [lindex $members 0 1]
  set net [[$tie getFirstOutput] getNet]

  # freed ties and nets
  foreach member [lrange $members 1 end] {
    lassign $member load freed
    set freed_net [$load getNet]
    $load disconnect
    odb::dbInst_destroy $freed
    odb::dbNet_destroy $freed_net
    $load connect $net
  }

  # tie at the centroid, off any macro
  set width [[$tie getMaster] getWidth]
  set height [[$tie getMaster] getHeight]
  set left [expr {$x - $width / 2}]
  set bottom [expr {$y - $height / 2}]
  foreach box $macro_boxes {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set exits [list \
      [list [expr {$x - [$box xMin] + $width}] [expr {[$box xMin] - $width}] $bottom] \
      [list [expr {[$box xMax] - $x + $width}] [$box xMax] $bottom] \
      [list [expr {$y - [$box yMin] + $height}] $left [expr {[$box yMin] - $height}]] \
      [list [expr {[$box yMax] - $y + $height}] $left [$box yMax]]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] - left bottom
  }
  $tie setLocation $left $bottom
  $tie setPlacementStatus PLACED
}

puts [format "Tie cells after sharing: %s, at most %d loads and %.1f um from a tie before legalization" \
  [tie_count $block] $largest [expr {double($longest) / $dbu}]]
