# SPARE CELLS AND REVISION CELLS
# Sourced by detail_place.tcl on the globally placed database, before the
# first repair (plan, section Spare cells and metal changes).
#
# Spare clusters are placed at legal sites with status FIRM, so that no later
# legalization, repair, tree, antenna or fill step moves them; their gates and
# tie cells, and the tie nets, are set dont_touch. Spare flops are left free
# here, because the tree builder stops on a dont_touch sink (ODB-0370); the
# tree stage sets them dont_touch once it has connected them.
#
# Each revision bit's tie-high cell is moved beside its tie-low cell, and both
# are FIRM and dont_touch, with the bit's net.

set spare_dbu [$block getDbUnitsPerMicron]
set spare_level $::env(JPE_LEVEL)

# CLUSTER CONTENTS
# name, kit cell and count; two rows, west to east, one site apart
set spare_rows {
  {ff0 sg13g2_sdfrbp_1 inv0 sg13g2_inv_1 nand0 sg13g2_nand2_1 mux0 sg13g2_mux2_1 tie0 sg13g2_tielo
   tie1 sg13g2_tielo}
  {ff1 sg13g2_sdfrbp_1 inv1 sg13g2_inv_1 nor0 sg13g2_nor2_1 aoi0 sg13g2_a21oi_1 xor0 sg13g2_xor2_1
   buf0 sg13g2_buf_2 tie2 sg13g2_tielo}
}
# At most eight inputs on one tie cell, the kit's default fanout limit. The
# nets stay within the cluster, so no antenna diode is needed on them.
set spare_tie_fanout 8

# REACH
# Radius (um, Manhattan) from every cell to its nearest cluster. Cells are
# grouped in square bins, and a cell lies at most half a bin in x and in y
# from its bin's centre, so bins are covered within the radius less one bin
# width, and a further 5 um is kept for legalization and later repair cells.
if {$spare_level eq "jpe_channel"} {
  set spare_radius 150.0
} else {
  set spare_radius 250.0
}
set spare_bin 10.0
set spare_reach [expr {$spare_radius - $spare_bin - 5.0}]

# ROWS AND OBSTACLES
set spare_core [$block getCoreArea]
set spare_rows_db {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows_db [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set spare_rows_db [lsort -integer -index 1 $spare_rows_db]
set spare_site [lindex $spare_rows_db 0 4]
# Every cell keeps a padding of one site to either side (detail_place.tcl),
# fixed cells too, so two sites lie between neighbours.
set spare_gap [expr {2 * $spare_site}]
set spare_row_height [expr {[lindex $spare_rows_db 0 3] - [lindex $spare_rows_db 0 1]}]

# Macros, partitions and hard blockages (the macro halos), and every cell
# already FIXED
set spare_obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Clusters also keep 20 um from every macro and partition edge beyond the
# halos. The SRAM pins' wires leave there, and the ECO buffers the SRAM pins
# 8 um outside their halo; a first trial that put clusters against the banks'
# pin edge left the ECO's detailed route with 56 shorts around them.
set spare_keep_out 20.0
set spare_keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($spare_keep_out * $spare_dbu)}]
  lappend spare_keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc spare_overlaps {x0 y0 x1 y1} {
  foreach box $::spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

# Widths of the two cluster rows, with two sites between cells and at
# either end
proc spare_row_width {row} {
  set width $::spare_gap
  foreach {name master} $row {
    set width [expr {$width + [[[ord::get_db] findMaster $master] getWidth] + $::spare_gap}]
  }
  return $width
}
set spare_width [tcl::mathfunc::max {*}[lmap row $spare_rows {spare_row_width $row}]]

# Footprint of a cluster centred near (x, y): two stacked rows that both
# reach x, the lower nearest y, and a span of whole sites in both; {} where
# it does not fit in free rows.
proc spare_row_at {x y} {
  foreach row $::spare_rows_db {
    lassign $row rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} { return $row }
  }
  return {}
}
proc spare_fit {x y} {
  set h $::spare_row_height
  foreach lower_y [list [expr {$y - $h / 2}] [expr {$y - 3 * $h / 2}] [expr {$y + $h / 2}]] {
    set lower [spare_row_at $x $lower_y]
    if {$lower eq {}} continue
    set upper [spare_row_at $x [expr {[lindex $lower 3] + $h / 2}]]
    if {$upper eq {}} continue
    lassign $lower ax0 ay0 ax1 ay1 site
    lassign $upper bx0 by0 bx1 by1
    set x0 [expr {$ax0 + (($x - $::spare_width / 2 - $ax0) / $site) * $site}]
    set x1 [expr {$x0 + $::spare_width}]
    if {$x0 < max($ax0, $bx0) || $x1 > min($ax1, $bx1)} continue
    if {[spare_overlaps $x0 $ay0 $x1 $by1]} continue
    set kept 0
    foreach box $::spare_keep_outs {
      lassign $box kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $ay0 < $ky1 && $by1 > $ky0} { set kept 1; break }
    }
    if {$kept} continue
    return [list $x0 $ay0 $x1 $by1 $lower $upper]
  }
  return {}
}

# BINS
# Bins that hold cells after global placement are to be covered.
set spare_bin_db [expr {round($spare_bin * $spare_dbu)}]
set bins_x [expr {int(ceil(double([$spare_core xMax] - [$spare_core xMin]) / $spare_bin_db))}]
set bins_y [expr {int(ceil(double([$spare_core yMax] - [$spare_core yMin]) / $spare_bin_db))}]
proc spare_bin_centre {i j} {
  return [list [expr {[$::spare_core xMin] + $i * $::spare_bin_db + $::spare_bin_db / 2}] \
               [expr {[$::spare_core yMin] + $j * $::spare_bin_db + $::spare_bin_db / 2}]]
}
set spare_weight [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  set box [$inst getBBox]
  set i [expr {([$box xMin] + [$box xMax]) / 2 - [$spare_core xMin]}]
  set j [expr {([$box yMin] + [$box yMax]) / 2 - [$spare_core yMin]}]
  set i [expr {max(0, min($bins_x - 1, $i / $spare_bin_db))}]
  set j [expr {max(0, min($bins_y - 1, $j / $spare_bin_db))}]
  dict incr spare_weight "$i,$j"
}
# Points to cover: x, y, u = x + y, v = x - y, weight. The Manhattan distance
# is the larger of |du| and |dv|.
# At the top the cells that come after global placement, the clock trunk's
# buffers and the repair buffers, land along strips that held no cell before,
# so there every bin of free rows is covered, with or without cells.
if {$spare_level eq "jpe_top"} {
  for {set i 0} {$i < $bins_x} {incr i} {
    for {set j 0} {$j < $bins_y} {incr j} {
      if {[dict exists $spare_weight "$i,$j"]} continue
      lassign [spare_bin_centre $i $j] x y
      if {[spare_row_at $x $y] eq {}} continue
      if {[spare_overlaps [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]} continue
      dict set spare_weight "$i,$j" 0
    }
  }
}
# The port buffers come after global placement too, and go to the free sites
# nearest their pins (detail_place.tcl), so the bin at each pin is covered as
# well. In release 1.6 five port and hold buffers in the channel's corners,
# beside their pins, came to 151 to 156 um from the nearest cluster.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    # A pin on the core's edge falls in the last bin, whose centre can lie
    # outside the rows; the whole bin inside the edge is taken instead.
    set x [expr {max([$spare_core xMin], min([$spare_core xMax] - $spare_bin_db, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$spare_core yMin], min([$spare_core yMax] - $spare_bin_db, ([$box yMin] + [$box yMax]) / 2))}]
    set i [expr {($x - [$spare_core xMin]) / $spare_bin_db}]
    set j [expr {($y - [$spare_core yMin]) / $spare_bin_db}]
    if {![dict exists $spare_weight "$i,$j"]} { dict set spare_weight "$i,$j" 0 }
  }
}
set spare_points {}
set spare_point_index [dict create]
# Bins whose centre lies off the rows (over a macro, a partition or a halo)
# are left out: global placement leaves a few cells there, and legalization
# takes them to the nearest free rows, which other bins cover.
set spare_off_rows 0
dict for {key weight} $spare_weight {
  lassign [split $key ,] i j
  lassign [spare_bin_centre $i $j] x y
  if {[spare_row_at $x $y] eq {} || [spare_overlaps [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]} {
    incr spare_off_rows $weight
    continue
  }
  dict set spare_point_index $key [llength $spare_points]
  lappend spare_points [list $x $y [expr {$x + $y}] [expr {$x - $y}] $weight]
}

# CANDIDATE CENTRES
# The centre of a cluster that fits at a bin centre, for every bin of the
# core, with the points within reach
set spare_reach_db [expr {round($spare_reach * $spare_dbu)}]
set spare_steps [expr {int($spare_reach / $spare_bin) + 2}]
set spare_candidates {}
set spare_candidate_at [dict create]
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    lassign [spare_bin_centre $i $j] x y
    set fit [spare_fit $x $y]
    if {$fit eq {}} continue
    lassign $fit x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set reached {}
    for {set di -$spare_steps} {$di <= $spare_steps} {incr di} {
      set rest [expr {$spare_steps - abs($di)}]
      for {set dj -$rest} {$dj <= $rest} {incr dj} {
        set key "[expr {$i + $di}],[expr {$j + $dj}]"
        if {![dict exists $spare_point_index $key]} continue
        set index [dict get $spare_point_index $key]
        lassign [lindex $spare_points $index] px py
        if {abs($px - $cx) + abs($py - $cy) <= $spare_reach_db} { lappend reached $index }
      }
    }
    dict set spare_candidate_at "$i,$j" [llength $spare_candidates]
    lappend spare_candidates [list $cx $cy $reached]
  }
}
puts [format "Spare clusters: %d bins with cells, %d candidate centres, reach %.0f um; %d cells off the rows left out" \
  [llength $spare_points] [llength $spare_candidates] $spare_reach $spare_off_rows]

# COVER
# Points not yet covered are covered greedily: each pick takes the most
# uncovered points, weighted by their cells. Scores only fall as points are
# covered, so a candidate whose fresh score still leads the stale scores of
# the rest is the best pick.
proc spare_score {candidate} {
  set score 0
  foreach point [lindex $::spare_candidates $candidate 2] {
    if {[lindex $::covered $point] == 0} { incr score [expr {1000 + [lindex $::spare_points $point 4]}] }
  }
  return $score
}
proc spare_cover {chosen} {
  set ::covered [lrepeat [llength $::spare_points] 0]
  foreach pick $chosen {
    foreach point [lindex $::spare_candidates $pick 2] { lset ::covered $point [expr {[lindex $::covered $point] + 1}] }
  }
  set queue {}
  for {set index 0} {$index < [llength $::spare_candidates]} {incr index} {
    set score [spare_score $index]
    if {$score > 0} { lappend queue [list $score $index] }
  }
  set queue [lsort -integer -decreasing -index 0 $queue]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] stale pick
    set score [spare_score $pick]
    if {$score == 0} {
      set queue [lrange $queue 1 end]
      continue
    }
    if {[llength $queue] > 1 && $score < [lindex $queue 1 0]} {
      set queue [lsort -integer -decreasing -index 0 [lreplace $queue 0 0 [list $score $pick]]]
      continue
    }
    set queue [lrange $queue 1 end]
    lappend chosen $pick
    foreach point [lindex $::spare_candidates $pick 2] { lset ::covered $point [expr {[lindex $::covered $point] + 1}] }
  }
  return $chosen
}

# REFINEMENT
# Each point goes to its nearest centre, and each centre moves to the middle
# of its points' extent in u and v (where the largest Manhattan distance is
# least), then to the nearest candidate. Clusters are taken away one at a time,
# the one serving the fewest cells first, while the refinement brings every
# point back within reach.
proc spare_assign {centres} {
  set worst 0
  set groups [dict create]
  foreach point $::spare_points {
    lassign $point px py
    set nearest {}
    set index 0
    foreach centre $centres {
      lassign [lindex $::spare_candidates $centre] cx cy
      set distance [expr {abs($px - $cx) + abs($py - $cy)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $index] }
      incr index
    }
    lassign $nearest distance index
    set worst [expr {max($worst, $distance)}]
    dict lappend groups $index $point
  }
  return [list $worst $groups]
}
proc spare_snap {x y} {
  set i [expr {int(($x - [$::spare_core xMin]) / $::spare_bin_db)}]
  set j [expr {int(($y - [$::spare_core yMin]) / $::spare_bin_db)}]
  for {set ring 0} {$ring < 200} {incr ring} {
    set best {}
    for {set di -$ring} {$di <= $ring} {incr di} {
      foreach dj [lsort -unique [list [expr {$ring - abs($di)}] [expr {abs($di) - $ring}]]] {
        set key "[expr {$i + $di}],[expr {$j + $dj}]"
        if {![dict exists $::spare_candidate_at $key]} continue
        set candidate [dict get $::spare_candidate_at $key]
        lassign [lindex $::spare_candidates $candidate] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
      }
    }
    if {$best ne {}} { return [lindex $best 1] }
  }
  error "no spare cluster fits near $x $y"
}
proc spare_refine {centres} {
  for {set round 0} {$round < 12} {incr round} {
    lassign [spare_assign $centres] worst groups
    if {$worst <= $::spare_reach_db} { return [list 1 $centres] }
    set moved {}
    set index 0
    foreach centre $centres {
      if {![dict exists $groups $index]} {
        lappend moved $centre
        incr index
        continue
      }
      set us [lmap point [dict get $groups $index] {lindex $point 2}]
      set vs [lmap point [dict get $groups $index] {lindex $point 3}]
      set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
      set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
      lappend moved [spare_snap [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
      incr index
    }
    set centres $moved
  }
  lassign [spare_assign $centres] worst groups
  return [list [expr {$worst <= $::spare_reach_db}] $centres]
}
proc spare_reduce {chosen} {
  while {[llength $chosen] > 1} {
    lassign [spare_assign $chosen] worst groups
    set least {}
    set index 0
    foreach centre $chosen {
      set cells 0
      if {[dict exists $groups $index]} {
        foreach point [dict get $groups $index] { incr cells [lindex $point 4] }
      }
      if {$least eq {} || $cells < [lindex $least 0]} { set least [list $cells $index] }
      incr index
    }
    set trial [lreplace $chosen [lindex $least 1] [lindex $least 1]]
    lassign [spare_refine $trial] ok refined
    if {!$ok} break
    set chosen [lsort -integer -unique $refined]
  }
  return $chosen
}

# Two starts, and the one with fewer clusters is kept:
# - the greedy cover of all points;
# - a lattice of squares of side twice the reach in u and v (diamonds in x
#   and y), at the offset that needs the fewest, each centre at the middle of
#   its points' extent and then at the nearest candidate, the rest covered
#   greedily.
set starts {}
set greedy [spare_cover {}]
lappend starts [list greedy [llength $greedy] $greedy]
set pitch [expr {2 * $spare_reach_db}]
set best_lattice {}
foreach offset_u {0 0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
  foreach offset_v {0 0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
    set cells [dict create]
    foreach point $spare_points {
      lassign $point px py pu pv
      set a [expr {int(floor(($pu - $offset_u * $pitch) / double($pitch)))}]
      set b [expr {int(floor(($pv - $offset_v * $pitch) / double($pitch)))}]
      dict lappend cells "$a,$b" $point
    }
    set centres {}
    dict for {key points} $cells {
      set us [lmap point $points {lindex $point 2}]
      set vs [lmap point $points {lindex $point 3}]
      set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
      set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
      lappend centres [spare_snap [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
    }
    set centres [spare_cover [lsort -integer -unique $centres]]
    if {$best_lattice eq {} || [llength $centres] < [llength [lindex $best_lattice 2]]} {
      set best_lattice [list "lattice $offset_u $offset_v" [llength $centres] $centres]
    }
  }
}
lappend starts $best_lattice

# At the top the points form a ring of strips around the partitions, and a
# ring is covered best as a line: the points are ordered by their angle about
# the die's centre, and from the first point not yet covered each pick is the
# candidate that covers the longest unbroken run of points onwards.
if {$spare_level eq "jpe_top"} {
  set die [$block getDieArea]
  set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set order {}
  set index 0
  foreach point $spare_points {
    lassign $point px py
    lappend order [list $index [expr {atan2($py - $die_y, $px - $die_x)}]]
    incr index
  }
  set order [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
  set rank [dict create]
  set position 0
  foreach index $order {
    dict set rank $index $position
    incr position
  }
  # Candidates by the points that they cover, and each candidate's ranks
  set covering [dict create]
  set ranks {}
  set candidate 0
  foreach entry $spare_candidates {
    set own [dict create]
    foreach point [lindex $entry 2] {
      dict lappend covering $point $candidate
      dict set own [dict get $rank $point] 1
    }
    lappend ranks $own
    incr candidate
  }
  set total [llength $order]
  set covered_rank [lrepeat $total 0]
  set ring {}
  set first 0
  while {1} {
    while {$first < $total && [lindex $covered_rank $first]} { incr first }
    if {$first >= $total} break
    set point [lindex $order $first]
    if {![dict exists $covering $point]} { error "no spare cluster can reach point $point" }
    set best {}
    foreach candidate [dict get $covering $point] {
      set own [lindex $ranks $candidate]
      set next $first
      while {$next < $total && ([dict exists $own $next] || [lindex $covered_rank $next])} { incr next }
      if {$best eq {} || $next > [lindex $best 0]} { set best [list $next $candidate] }
    }
    set candidate [lindex $best 1]
    lappend ring $candidate
    dict for {position -} [lindex $ranks $candidate] { lset covered_rank $position 1 }
  }
  lappend starts [list ring [llength $ring] $ring]
}
set chosen {}
foreach start $starts {
  lassign $start name count centres
  set reduced [spare_reduce $centres]
  puts [format "Spare clusters: %s start %d, %d after refinement" $name $count [llength $reduced]]
  if {$chosen eq {} || [llength $reduced] < [llength $chosen]} { set chosen $reduced }
}
set spare_greedy_count [llength $greedy]

# DENSITY
# The cover fixes the count and spreads the clusters evenly. Each centre then
# moves toward the cell-weighted middle of the bins that it serves, the whole
# way, half or a quarter of it, and a move stands only while no bin moves
# further from its cluster than the farthest one before. Clusters so gather
# where the logic is dense, as far as the reach allows. Gathering up to the
# full reach left the trial channel's later hold buffers 155 um from a
# cluster.
proc spare_served {centres} {
  lassign [spare_assign $centres] worst groups
  set counts {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    set cells 0
    if {[dict exists $groups $index]} {
      foreach point [dict get $groups $index] { incr cells [lindex $point 4] }
    }
    lappend counts $cells
  }
  return [lsort -integer $counts]
}
proc spare_gather {centres} {
  set limit [lindex [spare_assign $centres] 0]
  for {set round 0} {$round < 8} {incr round} {
    lassign [spare_assign $centres] worst groups
    set moves 0
    for {set index 0} {$index < [llength $centres]} {incr index} {
      if {![dict exists $groups $index]} continue
      set total 0
      set sum_x 0.0
      set sum_y 0.0
      foreach point [dict get $groups $index] {
        lassign $point px py - - weight
        set total [expr {$total + $weight}]
        set sum_x [expr {$sum_x + $weight * $px}]
        set sum_y [expr {$sum_y + $weight * $py}]
      }
      if {$total == 0} continue
      lassign [lindex $::spare_candidates [lindex $centres $index]] cx cy
      foreach share {1.0 0.5 0.25} {
        set x [expr {$cx + $share * ($sum_x / $total - $cx)}]
        set y [expr {$cy + $share * ($sum_y / $total - $cy)}]
        set target [spare_snap $x $y]
        if {$target == [lindex $centres $index] || $target in $centres} continue
        set trial [lreplace $centres $index $index $target]
        if {[lindex [spare_assign $trial] 0] <= $limit} {
          set centres $trial
          incr moves
          break
        }
      }
    }
    if {$moves == 0} break
  }
  return $centres
}
set served [spare_served $chosen]
puts [format "Spare clusters: cells served per cluster before gathering, least %d, median %d, most %d" \
  [lindex $served 0] [lindex $served [expr {[llength $served] / 2}]] [lindex $served end]]
set chosen [spare_gather $chosen]
set served [spare_served $chosen]
puts [format "Spare clusters: cells served per cluster after gathering, least %d, median %d, most %d" \
  [lindex $served 0] [lindex $served [expr {[llength $served] / 2}]] [lindex $served end]]

lassign [spare_assign $chosen] worst groups
if {$worst > $spare_reach_db} { error "spare clusters leave bins with cells beyond the reach" }
puts [format "Spare clusters: %d, every bin with cells within %.1f um of a centre" \
  [llength $chosen] [expr {double($worst) / $spare_dbu}]]
set chosen [lmap centre [lsort -integer -unique $chosen] {lrange [lindex $spare_candidates $centre] 0 1}]

# SUPPLIES
# global_connect passes over dont_touch cells (ODB-0383), so every spare and
# revision cell is joined to VDD and VSS here.
set spare_vdd [$block findNet VDD]
set spare_vss [$block findNet VSS]
if {$spare_vdd eq "NULL" || $spare_vss eq "NULL"} { error "no VDD or VSS net for the spare cells" }
# A dont_touch cell takes no new connection (ODB-0369), so the flag is
# lifted for the moment.
set spare_supplied 0
proc spare_supplies {inst} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect $::spare_vdd
    } elseif {$type eq "GROUND"} {
      $iterm connect $::spare_vss
    }
  }
  $inst setDoNotTouch $held
  incr ::spare_supplied
}

# CLUSTERS
# Ordered south to north, then west to east
set chosen [lsort -integer -index 0 [lsort -integer -index 1 $chosen]]
set chosen [lsort -integer -index 1 $chosen]
set spare_clock [[$block findBTerm clk_core] getNet]
set report [open $::env(JPE_BUILD)/reports/spares.txt w]
puts $report "# spare clusters of $spare_level: cluster, centre x y (um); cell, kind, x y (um)"
set number 0
set placed_clusters {}
foreach centre $chosen {
  lassign $centre cx cy
  # Where it would overlap a cluster already placed, the nearest free place
  # within 30 um in x and one row in y takes it.
  set fit [spare_fit $cx $cy]
  for {set step 1} {$fit eq {} && $step <= 60} {incr step} {
    foreach dx [list [expr {$step * $spare_site}] [expr {-$step * $spare_site}]] {
      foreach dy [list 0 $spare_row_height [expr {-$spare_row_height}]] {
        if {$fit eq {}} { set fit [spare_fit [expr {$cx + $dx}] [expr {$cy + $dy}]] }
      }
    }
  }
  if {$fit eq {}} { error "spare cluster $number has no free place near $cx $cy" }
  lassign $fit x0 y0 x1 y1 lower_row upper_row
  set prefix [format "spare_%02d" $number]
  set cells {}
  set row_index 0
  foreach row $spare_rows row_db [list $lower_row $upper_row] {
    lassign $row_db rx0 ry0 rx1 ry1 site orient
    set x [expr {$x0 + $spare_gap}]
    foreach {name master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $ry0
      $inst setPlacementStatus FIRM
      spare_supplies $inst
      lappend cells [list $name $inst]
      set x [expr {$x + [$master getWidth] + $spare_gap}]
    }
  }
  lappend spare_obstacles [list $x0 $y0 $x1 $y1]

  # Ties: flops' inputs first, then the gates' inputs, six to a tie
  set ties [lmap cell $cells {if {[string match tie* [lindex $cell 0]]} {lindex $cell 1} else continue}]
  set inputs {}
  foreach cell $cells {
    lassign $cell name inst
    if {[string match tie* $name]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock
        continue
      }
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] > $spare_tie_fanout * [llength $ties]} {
    error "$prefix has [llength $inputs] inputs for [llength $ties] ties"
  }
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_low$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie_index * $spare_tie_fanout}] [expr {($tie_index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr tie_index
  }
  foreach cell $cells {
    lassign $cell name inst
    if {![string match ff* $name]} { $inst setDoNotTouch 1 }
  }
  puts $report [format "cluster %s %.2f %.2f" $prefix [expr {($x0 + $x1) / 2.0 / $spare_dbu}] [expr {($y0 + $y1) / 2.0 / $spare_dbu}]]
  foreach cell $cells {
    lassign $cell name inst
    lassign [$inst getLocation] lx ly
    puts $report [format "  %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($lx) / $spare_dbu}] [expr {double($ly) / $spare_dbu}]]
  }
  incr number
}

# REVISION CELLS
# Each tie-high goes beside its tie-low, on the tie-low's site nearest its
# global place, and both are FIRM there.
set revision_pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*u_metal_rev[./])rev([0-3])_lo$} $name -> path bit]} continue
  set high [$block findInst ${path}rev${bit}_hi]
  if {$high eq "NULL"} { error "revision bit $bit of $path has no tie-high cell" }
  set low_width [[$inst getMaster] getWidth]
  set pair_width [expr {$low_width + [[$high getMaster] getWidth] + $spare_gap}]
  lassign [$inst getLocation] gx gy
  set best {}
  foreach row $spare_rows_db {
    lassign $row rx0 ry0 rx1 ry1 site orient
    if {abs($ry0 - $gy) > 40 * $spare_dbu || $gx < $rx0 || $gx >= $rx1} continue
    set found {}
    for {set step 0} {$step < 400 && $found eq {}} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$rx0 + (($gx - $rx0) / $site + $sign * $step) * $site}]
        if {$x < $rx0 + $spare_gap || $x + $pair_width + $spare_gap > $rx1} continue
        if {[spare_overlaps [expr {$x - $spare_gap}] $ry0 [expr {$x + $pair_width + $spare_gap}] $ry1]} continue
        set found $x
        break
      }
    }
    if {$found eq {}} continue
    set cost [expr {abs($found - $gx) + abs($ry0 - $gy)}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $found $ry0 $orient] }
  }
  if {$best eq {}} { error "no free sites for revision bit $bit of $path" }
  lassign $best cost x y orient
  foreach cell [list $inst $high] {
    spare_supplies $cell
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    set x [expr {$x + [[$cell getMaster] getWidth] + $spare_gap}]
  }
  lappend spare_obstacles [list [expr {[lindex $best 1] - $spare_gap}] $y $x [expr {$y + $spare_row_height}]]
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL"} { error "revision bit $bit of $path drives no net" }
  $net setDoNotTouch 1
  puts $report [format "revision %s %s %.2f %.2f" $path$bit [$net getName] \
    [expr {double([lindex $best 1]) / $spare_dbu}] [expr {double($y) / $spare_dbu}]]
  incr revision_pairs
}
# RING-DOMAIN SPARE FLOP
# The ring stop's registers (ID, RING_STATUS and the frame logic) are clocked
# by ring_clk. The second flop of the cluster nearest the revision cells,
# which sit beside the ring stop's read logic, is a ring_clk sink, so that a
# change in that domain also finds a flop already on its tree.
set ring_net [[$block findBTerm ring_clk] getNet]
lassign [[$block findInst [lindex [lsearch -inline -all -regexp [lmap inst [$block getInsts] {$inst getName}] {u_metal_rev[./]rev0_lo$}] 0]] getLocation] rx ry
set nearest {}
foreach inst [$block getInsts] {
  if {![string match spare_*_ff1 [$inst getName]]} continue
  lassign [$inst getLocation] fx fy
  set distance [expr {abs($fx - $rx) + abs($fy - $ry)}]
  if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst] }
}
set ring_flop [lindex $nearest 1]
[$ring_flop findITerm CLK] disconnect
[$ring_flop findITerm CLK] connect $ring_net
puts $report [format "ring %s on ring_clk, %.1f um from the revision cells" [$ring_flop getName] \
  [expr {[lindex $nearest 0] / double($spare_dbu)}]]
puts [format "Spare flop %s on ring_clk, %.1f um from the revision cells" [$ring_flop getName] \
  [expr {[lindex $nearest 0] / double($spare_dbu)}]]

close $report
if {$revision_pairs != 4} { error "expected four revision bits, found $revision_pairs" }
puts "Spare clusters placed: $number; revision bits: $revision_pairs; cells joined to the supplies: $spare_supplied"
