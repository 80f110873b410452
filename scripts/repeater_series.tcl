set level $::env(JPE_LEVEL)
set path_count 100
set series_limit 4

proc give_up {reason} {
  puts "FAIL  $::level repeater series: $reason"
  exit 1
}

# INPUTS
# Without extracted parasitics the layout is not routed yet, and the check
# can't run.
set sdc $::env(JPE_ROOT)/constraints/$level/func.sdc
if {$::env(JPE_SPEF) eq ""} { give_up "no extracted parasitics for [file tail $::env(JPE_CHECK_DB)]" }
if {$::env(JPE_SLOW_LIBS) eq ""} { give_up "no slow Liberty given" }
foreach file [list $::env(JPE_CHECK_DB) $::env(JPE_SPEF) $sdc {*}$::env(JPE_SLOW_LIBS)] {
  if {![file isfile $file]} { give_up "missing input $file" }
}

# LIBRARIES AND LAYOUT
foreach lib $::env(JPE_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(JPE_CHECK_DB)
read_spef $::env(JPE_SPEF)

# Drivers without parasitics must be unconnected outputs (the tree's dummy
# loads). A driver with loads and no parasitics means that the extraction is
# not this layout's.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "no parasitic annotation report"
}
set unconnected 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { give_up "unannotated driver $name not found" }
  set net [$pin net]
  if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects [get_nets [sta::get_full_name $net]]]] > 1} {
    give_up "no parasitics on the net of $name"
  }
  incr unconnected
}
if {$unconnected != $unannotated} { give_up "unannotated drivers: $unannotated reported, $unconnected parsed" }

# CONSTRAINTS
# The port delays count from the register nearest the mean clock arrival, as
# in sign-off, so the tree is taken as built before the SDC is read.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# REPEATERS
# A repeater is a cell with one input and one output whose function is that
# input. In the slow library these are sg13g2_buf_1, _2, _4, _8 and _16 and
# sg13g2_dlygate4sd1_1, sd2_1 and sd3_1. The tristate sg13g2_ebufn_* has an
# enable and is not one.
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
  set inputs {}
  set outputs {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    switch [sta::liberty_port_direction $port] {
      input { lappend inputs [get_name $port] }
      output { lappend outputs [$port function] }
      default { lappend outputs "" }
    }
  }
  $ports finish
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && [lindex $outputs 0] eq [lindex $inputs 0]} {
    dict set repeaters [get_name $cell] 1
  }
}
if {[dict size $repeaters] == 0} { give_up "no repeater found in the Liberty functions" }
puts "repeater cells: [lsort [dict keys $repeaters]]"

# A test case changes the loaded layout here.
if {[info exists ::env(JPE_CASE)]} {
  source $::env(JPE_CASE)
}

# WORST PATHS
# One path per endpoint, across every path group
set found {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} { give_up "slack '$slack' not parsed" }
  lappend found [list $slack [get_full_name [get_property $path_end endpoint]] $path_end]
}
set paths {}
set seen [dict create]
foreach item [lsort -real -index 0 $found] {
  if {[dict exists $seen [lindex $item 1]]} continue
  dict set seen [lindex $item 1] 1
  lappend paths $item
  if {[llength $paths] == $path_count} break
}
set endpoints [sta::endpoint_count]
if {[llength $paths] < min($path_count, $endpoints) || [llength $paths] == 0} {
  give_up "[llength $paths] setup paths found, $endpoints endpoints"
}

# SERIES ON EACH PATH
# A run of path cells that are all repeaters is one series, each stage driven
# by the previous one's output. A port or any other cell ends it.
set where "[file tail $::env(JPE_CHECK_DB)], slow corner, func mode, extracted parasitics"
puts "\n[llength $paths] worst setup paths of $endpoints endpoints ($where)"
puts [format "%4s  %9s  %6s  %-60s  %s" path slack series endpoint repeaters]
set rank 0
set worst {}
set over {}
foreach item $paths {
  lassign $item slack endpoint path_end
  incr rank
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      lappend stages ""
      set previous ""
      continue
    }
    set port [$pin liberty_port]
    if {$port eq "NULL" || $port eq ""} { give_up "pin $name on the path to $endpoint has no Liberty port" }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set previous $pin
      continue
    }
    if {$direction ni {output tristate bidirect}} { give_up "pin $name has direction '$direction'" }
    set instance [$pin instance]
    if {$previous ne "" && [$previous instance] ne $instance} {
      give_up "output $name follows [get_full_name $previous] of another cell"
    }
    set previous ""
    lappend stages [expr {[dict exists $repeaters [get_name [$port cell]]] ? [get_full_name $instance] : ""}]
  }
  lappend stages ""

  set longest {}
  set series {}
  foreach stage $stages {
    if {$stage ne ""} {
      lappend series $stage
      continue
    }
    if {[llength $series] > [llength $longest]} { set longest $series }
    if {[llength $series] > $series_limit} { lappend over [list $endpoint $slack $series] }
    set series {}
  }
  if {[llength $longest] > [llength [lindex $worst 2]]} { set worst [list $endpoint $slack $longest] }
  puts [format "%4d  %+9.3f  %6d  %-60s  %s" $rank $slack [llength $longest] $endpoint [join $longest " "]]
}

# RESULT
puts ""
foreach item $over {
  lassign $item endpoint slack series
  puts [format "over  %d repeaters to %s (%+.3f ns): %s" [llength $series] $endpoint $slack [join $series " "]]
}
lassign $worst endpoint slack series
if {[llength $series] == 0} {
  puts "worst series: no repeater on the [llength $paths] paths"
} else {
  puts [format "worst series: %d repeaters to %s (%+.3f ns): %s" [llength $series] $endpoint $slack [join $series " "]]
}
set longer [llength [lsort -unique [lmap item $over {lindex $item 0}]]]
set verdict [expr {$longer ? "FAIL" : "PASS"}]
puts [format "%s  %s repeater series on the %d worst setup paths: longest %d, at most %d, longer on %d paths (%s)" \
  $verdict $level [llength $paths] [llength $series] $series_limit $longer $where]
if {$verdict eq "FAIL"} {
  exit 1
}
