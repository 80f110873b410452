# REPEATERS IN SERIES
# Sourced by both ECO stages after the timing repair, on extracted wires. The
# plan allows at most four repeaters in a row on the 100 worst setup paths
# (make check-repeaters). Fanout trees, the design repair's wire buffers and
# the ECO's own buffers each add to a net in separate steps, so a run can
# come out longer: in a trial of the top for release 1.7 the net of the
# MBIST controller's mode bit passed two tree buffers, a max_length buffer
# 3.8 um from the tree buffer that drove it, a load_slew buffer and a wire
# buffer, five in a row.
#
# Each path among the series_paths worst (more than the check's 100, since
# the worst move as this repair works) is read as the check reads it: a run
# of stages whose cells are buffers or delay cells, each driven by the one
# before. On a run over series_limit, of its plain buffers the one nearest
# the buffer that drives it, within series_reach, is taken away, and that
# driver takes the larger of the two sizes, one step up. Hold delay cells and port, clock and spare
# cells are never taken. Rounds repeat while a run is over the limit.
set series_limit 4
set series_reach 50.0  ;# um: only a buffer this near its driver is taken, so the wire stays as it is
set series_paths 150
set series_rounds 4
set series_up {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_buf_16 sg13g2_buf_16
}
set series_rank {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc series_repeater {master} {
  return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]
}
# A buffer that may be taken away
proc series_removable {inst} {
  if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} { return 0 }
  if {[regexp {^(input\d|output\d|clkbuf|clkload|clock_|spare_|hold)} [$inst getName]]} { return 0 }
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ni {PLACED}} { return 0 }
  return 1
}
# Runs of repeaters on one path, each a list of db instances
proc series_runs {path_end} {
  set runs {}
  set run {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      if {[llength $run] > 0} { lappend runs $run }
      set run {}
      continue
    }
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[series_repeater [[$inst getMaster] getName]]} {
      lappend run $inst
    } else {
      if {[llength $run] > 0} { lappend runs $run }
      set run {}
    }
  }
  if {[llength $run] > 0} { lappend runs $run }
  return $runs
}
proc series_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set series_removed 0
for {set round 0} {$round < $series_rounds} {incr round} {
  set picks [dict create]
  set longest 0
  # One path per endpoint from every group, the worst series_paths of them
  # all, as the check takes them
  set found {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $series_paths \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path_end slack] $path_end]
  }
  set worst [lrange [lsort -real -index 0 $found] 0 [expr {$series_paths - 1}]]
  foreach item $worst {
    set path_end [lindex $item 1]
    foreach run [series_runs $path_end] {
      set longest [expr {max($longest, [llength $run])}]
      if {[llength $run] <= $series_limit} continue
      set best {}
      for {set i 1} {$i < [llength $run]} {incr i} {
        set driver [lindex $run [expr {$i - 1}]]
        set inst [lindex $run $i]
        if {![series_removable $inst] || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
        if {[$driver isDoNotTouch]} continue
        set distance [series_distance $driver $inst]
        if {$distance > $::series_reach * [$::block getDbUnitsPerMicron]} continue
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $driver $inst] }
      }
      if {$best eq {}} {
        puts "Repeater series of [llength $run] to [get_full_name [get_property $path_end endpoint]]: no buffer within $::series_reach um of its driver may be taken"
        continue
      }
      lassign $best distance driver inst
      if {![dict exists $picks [$inst getName]]} {
        dict set picks [$inst getName] [list [$driver getName] $distance [llength $run] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
  puts "Repeater series, round [expr {$round + 1}]: longest $longest on the $series_paths worst setup paths"
  if {[dict size $picks] == 0} break
  set taken {}
  dict for {name entry} $picks {
    lassign $entry driver_name distance length endpoint
    if {$driver_name in $taken || $name in $taken} continue
    set driver [$block findInst $driver_name]
    set inst [$block findInst $name]
    set sizes [list [[$driver getMaster] getName] [[$inst getMaster] getName]]
    set larger [lindex $series_rank [tcl::mathfunc::max {*}[lmap size $sizes {lsearch $series_rank $size}]]]
    set bigger [dict get $series_up $larger]
    # remove_buffers takes names, and with none found it would take every
    # buffer of the design
    if {[llength [get_cells $name]] != 1} { error "repeater series: buffer $name not found" }
    remove_buffers $name
    if {[[$driver getMaster] getName] ne $bigger} {
      replace_cell $driver_name $bigger
    }
    puts [format "Repeater series of %d to %s: %s taken away, %.1f um from %s, which becomes %s" \
      $length $endpoint $name [expr {$distance / double([$block getDbUnitsPerMicron])}] $driver_name $bigger]
    lappend taken $driver_name $name
    incr series_removed
  }
}
puts "Repeater series: $series_removed buffers taken away"
