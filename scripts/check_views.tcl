set level $::env(JPE_LEVEL)
set failures 0
set compared 0
set late 0
set rows {}

# An arc fails when it reads more than 10 ps earlier than the layout. An arc
# of the early view also fails when it reads more than 10 ps late, because
# the chip's hold check takes it. A late arc over 50 ps is marked, since it
# needs a written reason.
proc row {port corner arc view own early} {
  incr ::compared
  set difference [expr {$view - $own}]
  set verdict PASS
  if {$difference < -0.010 || ($early && $difference > 0.010)} {
    set verdict FAIL
    incr ::failures
  } elseif {$difference > 0.050} {
    set verdict LATE
    incr ::late
  }
  lappend ::rows [format "%-14s %-5s %-36s %9.5f %9.5f %+9.5f  %s" $port $corner $arc $view $own $difference $verdict]
}

# Transitions and pin capacitances have limits of their own: a late-view
# transition fails when it is more than 10 ps faster than the layout's
# latest, an early-view one when it is more than 10 ps off the layout's
# earliest either way, and a pin capacitance when it is more than 0.5 fF off
# the layout's either way.
proc bounded {port corner item view own low high} {
  incr ::compared
  set difference [expr {$view - $own}]
  set verdict PASS
  if {$difference < -$low || $difference > $high} {
    set verdict FAIL
    incr ::failures
  }
  lappend ::rows [format "%-14s %-5s %-36s %9.5f %9.5f %+9.5f  %s" $port $corner $item $view $own $difference $verdict]
}

proc missing {port corner arc what} {
  incr ::compared
  incr ::failures
  lappend ::rows [format "%-14s %-5s %-36s %9s %9s %9s  FAIL %s" $port $corner $arc - - - $what]
}

# VIEW
# Groups and attributes of the Liberty that the flow writes, one statement a
# line. Every pin keeps its attributes and a list of timing groups, each with
# its related pin, type and tables.
proc read_view {path} {
  set pins [dict create]
  set arcs [dict create]
  set units [dict create]
  set supplies [dict create]
  set voltages [dict create]
  set stack {}
  set file [open $path]
  set text [string map [list "\\\n" ""] [read $file]]
  close $file
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      switch -- $group {
        timing { set arc [dict create tables {}] }
        pin { set pin $name; dict set pins $pin {}; dict set arcs $pin {} }
        pg_pin { set pin $name; dict set supplies $pin {} }
      }
      continue
    }
    if {$line eq "\}"} {
      set group [lindex $stack end 0]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} { dict lappend arcs $pin $arc }
      continue
    }
    set group [lindex $stack end 0]
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      switch -- $group {
        library { dict set units $key $value }
        pin { dict set pins $pin $key $value }
        pg_pin { dict set supplies $pin $key $value }
        timing { dict set arc $key $value }
      }
    } elseif {[regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> key value]
              && [lindex $stack end-1 0] eq "timing"} {
      dict set arc tables $group $key [lmap item [split $value ,] {string trim $item}]
    } elseif {[regexp {^capacitive_load_unit\s*\((.*)\)\s*;$} $line -> value]} {
      dict set units capacitive_load_unit [string map {" " ""} $value]
    } elseif {[regexp {^voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)\s*;$} $line -> name value]} {
      dict set voltages $name $value
    }
  }
  if {[llength $stack]} { error "$path ends inside a group" }
  if {![dict exists $units time_unit] || [dict get $units time_unit] ne "1ns"
      || ![dict exists $units capacitive_load_unit] || [dict get $units capacitive_load_unit] ne "1,pF"} {
    error "$path is not in ns and pF"
  }
  return [dict create pins $pins arcs $arcs supplies $supplies voltages $voltages]
}

if {[info exists ::env(JPE_VIEW_LIB)]} {
  set corner $::env(JPE_CORNER)
  define_corners $corner
  foreach lib $::env(JPE_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(JPE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
if {$grid <= 0} { error "the technology has no manufacturing grid" }

if {[info exists ::env(JPE_VIEW_LIB)]} {
  set views [dict create late [read_view $::env(JPE_VIEW_LIB)] early [read_view $::env(JPE_VIEW_EARLY)]]

  # OWN TIMING
  # The session is like the one that wrote the views. write_timing_model sets
  # the derates aside while it characterizes, so they are removed here too.
  set ::jpe_views 1
  set ::clock_tree_built 1
  read_sdc $::env(JPE_ROOT)/constraints/$level/flow.sdc
  read_spef $::env(JPE_SPEF)
  unset_timing_derate

  # The views' inputs arrive without a clock, so the hold exceptions between
  # clocks never reach them. They are lifted here to see the same checks.
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} { unset_path_exceptions -hold -from $launch -to $capture }
    }
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }

  # PORTS AND SUPPLIES
  # Every supply must be a pg_pin of its type with a voltage, and every signal
  # pin must name both supplies as its related pins.
  set inputs {}
  set outputs {}
  set supply_types [dict create POWER primary_power GROUND primary_ground]
  set related_of [dict create POWER related_power_pin GROUND related_ground_pin]
  set supply_names [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { dict set supply_names [$bterm getSigType] [$bterm getName] }
  }
  dict for {kind entry} $views {
    set pins [dict get $entry pins]
    set supplies [dict get $entry supplies]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set type [$bterm getSigType]
      if {$type in {POWER GROUND}} {
        if {![dict exists $supplies $name]} {
          missing $name $corner "$kind pg_pin" "no pg_pin group"
        } elseif {![dict exists $supplies $name pg_type] || [dict get $supplies $name pg_type] ne [dict get $supply_types $type]} {
          missing $name $corner "$kind pg_pin" "not a [dict get $supply_types $type] pin"
        } elseif {![dict exists $supplies $name voltage_name] || ![dict exists $entry voltages [dict get $supplies $name voltage_name]]} {
          missing $name $corner "$kind pg_pin" "no voltage_map for its voltage_name"
        } else {
          incr compared
        }
        continue
      }
      if {![dict exists $pins $name]} {
        missing $name $corner "$kind port" "not in the view"
        continue
      }
      foreach {supply attribute} $related_of {
        if {![dict exists $supply_names $supply] || ![dict exists $pins $name $attribute]
            || [dict get $pins $name $attribute] ne [dict get $supply_names $supply]} {
          missing $name $corner "$kind $attribute" "not the layout's [string tolower $supply] pin"
        }
      }
      set direction [string tolower [$bterm getIoType]]
      if {[dict get $pins $name direction] ne $direction} {
        missing $name $corner "$kind direction" "[dict get $pins $name direction] in the view, $direction in the layout"
      } elseif {[dict exists $clock_ports $name]} {
        if {![dict exists $pins $name clock] || [dict get $pins $name clock] ne "true"} {
          missing $name $corner "$kind clock" "not a clock pin in the view"
        }
      } elseif {$kind eq "late"} {
        if {$direction eq "input"} { lappend inputs $name }
        if {$direction eq "output"} { lappend outputs $name }
      }
    }
    dict for {name attributes} $pins {
      if {[$block findBTerm $name] eq "NULL"} { missing $name $corner "$kind port" "in the view only" }
    }
    set others [dict create]
    dict for {name list} [dict get $entry arcs] {
      foreach arc $list {
        set type [dict get $arc timing_type]
        if {$type ni {rising_edge falling_edge setup_rising setup_falling hold_rising hold_falling}} { dict incr others $type }
      }
    }
    dict for {type count} $others {
      lappend rows "$kind view: $count arcs of type $type are not compared"
    }
  }

  # OUTPUT LOADS
  # Each output is loaded with the late view's table load nearest to the SDC
  # load, so that both views are read at a table point. The loads are set
  # before the first timing on the extracted wires, because a later set_load
  # does not reach the reduced wire models and the arrivals would keep the
  # old load.
  set point [dict create]
  foreach name $outputs {
    set load [expr {1e12 * ([sta::port_ext_pin_cap [get_ports $name] max] + [sta::port_ext_wire_cap [get_ports $name] max])}]
    foreach arc [dict get $views late arcs $name] {
      if {[dict get $arc timing_type] ni {rising_edge falling_edge}} continue
      set index [dict get $arc tables cell_rise index_1]
      set nearest 0
      for {set i 1} {$i < [llength $index]} {incr i} {
        if {abs([lindex $index $i] - $load) < abs([lindex $index $nearest] - $load)} { set nearest $i }
      }
      dict set point $name [lindex $index $nearest]
      set_load [lindex $index $nearest] [get_ports $name]
      break
    }
  }

  # CLOCK TO OUTPUT
  # The latest arrival at the port for each launching clock edge, less the
  # edge time, is the late view's rising_edge or falling_edge arc, and the
  # earliest is the early view's.
  foreach name $outputs {
    foreach {kind side} {late max early min} {
      set own [dict create]
      foreach clock [all_clocks] {
        foreach transition {rise fall} {
          foreach end [find_timing_paths -from $clock -${transition}_to [get_ports $name] -path_delay $side \
                         -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> launch mark]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]]
                               - [sta::time_sta_ui [[sta::find_clock $launch] time $edge]]}]
            set key [list $launch $edge $transition]
            if {![dict exists $own $key] || ($side eq "max" ? $arrival > [dict get $own $key] : $arrival < [dict get $own $key])} {
              dict set own $key $arrival
            }
          }
        }
      }
      foreach arc [dict get $views $kind arcs $name] {
        set type [dict get $arc timing_type]
        if {$type ni {rising_edge falling_edge}} continue
        set related [dict get $arc related_pin]
        if {![dict exists $clock_ports $related]} {
          missing $name $corner "$kind $type" "related pin $related is no clock port"
          continue
        }
        set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
        foreach transition {rise fall} {
          set index [lsearch -real [dict get $arc tables cell_$transition index_1] [dict get $point $name]]
          set arc_name [format "%s %s %s to %s @%s" $kind [dict get $clock_ports $related] $edge $transition [dict get $point $name]]
          set key [list [dict get $clock_ports $related] $edge $transition]
          if {$index < 0} {
            missing $name $corner $arc_name "table has no such load"
            continue
          }
          if {![dict exists $own $key]} {
            missing $name $corner $arc_name "no such path in the layout"
            continue
          }
          set value [lindex [dict get $arc tables cell_$transition values] $index]
          row $name $corner $arc_name $value [dict get $own $key] [expr {$kind eq "early"}]
          dict unset own $key
        }
      }
      dict for {key value} $own {
        missing $name $corner "$kind [lindex $key 0] [lindex $key 1] to [lindex $key 2]" "no arc in the view"
      }
    }
  }

  # OUTPUT TRANSITION
  # The late view's transition table at the output's table load against the
  # port's latest transition in the layout, the early view's against its
  # earliest.
  foreach name $outputs {
    foreach {kind side} {late max early min} {
      foreach transition {rise fall} {
        set own [get_property [get_ports $name] slew_${side}_$transition]
        foreach arc [dict get $views $kind arcs $name] {
          set type [dict get $arc timing_type]
          if {$type ni {rising_edge falling_edge}} continue
          set item [format "%s %s %s transition @%s" $kind [dict get $arc related_pin] $type [dict get $point $name]]
          if {![dict exists $arc tables ${transition}_transition values]} {
            missing $name $corner "$item $transition" "no ${transition}_transition table"
            continue
          }
          set index [lsearch -real [dict get $arc tables ${transition}_transition index_1] [dict get $point $name]]
          if {$index < 0} {
            missing $name $corner "$item $transition" "table has no such load"
            continue
          }
          set value [lindex [dict get $arc tables ${transition}_transition values] $index]
          if {$kind eq "late"} {
            bounded $name $corner "$item $transition" $value $own 0.010 1e9
          } else {
            bounded $name $corner "$item $transition" $value $own 0.010 0.010
          }
        }
      }
    }
  }

  # PIN CAPACITANCE
  # An input's capacitance is its net in the layout, wire and pins; an
  # output's is the wire and pins inside the level, without the load set on
  # the port.
  set scene [sta::cmd_scene]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      missing $name $corner "pin capacitance" "no net of the port's name in the layout"
      continue
    }
    set own [expr {1e12 * [$net capacitance $scene max]}]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set own [expr {$own - 1e12 * ([sta::port_ext_pin_cap [get_ports $name] max] + [sta::port_ext_wire_cap [get_ports $name] max])}]
    }
    foreach kind {late early} {
      if {![dict exists $views $kind pins $name]} continue
      if {![dict exists $views $kind pins $name capacitance]} {
        missing $name $corner "$kind pin capacitance" "no capacitance in the view"
        continue
      }
      bounded $name $corner "$kind pin capacitance" [dict get $views $kind pins $name capacitance] $own 0.0005 0.0005
    }
  }

  # SETUP AND HOLD
  # As write_timing_model computes it, setup is the data delay from the port
  # to the capture pin, less the capture clock's delay, plus the check's own
  # time. Hold takes the two delays with opposite signs. The worst endpoint of
  # each capture clock edge counts, and port delays and cycle adjustments play
  # no part. Both views carry the same checks.
  foreach name $inputs {
    set own [dict create]
    foreach clock [all_clocks] {
      foreach {check side} {setup max hold min} {
        foreach transition {rise fall} {
          foreach end [find_timing_paths -${transition}_from [get_ports $name] -to $clock -path_delay $side \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end is_output_delay] || [$end target_clk] eq "NULL"} continue
            set start [lindex [get_property $end points] 0]
            set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property $start arrival]}]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
            set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
            set key [list [get_name $clock] $check $edge $transition]
            if {![dict exists $own $key] || $value > [dict get $own $key]} { dict set own $key $value }
          }
        }
      }
    }
    foreach kind {late early} {
      set left $own
      foreach arc [dict get $views $kind arcs $name] {
        if {![regexp {^(setup|hold)_(rising|falling)$} [dict get $arc timing_type] -> check edge]} continue
        set related [dict get $arc related_pin]
        if {![dict exists $clock_ports $related]} {
          missing $name $corner "$kind [dict get $arc timing_type]" "related pin $related is no clock port"
          continue
        }
        set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
        foreach transition {rise fall} {
          if {![dict exists $arc tables ${transition}_constraint values]} continue
          set arc_name "$kind $check [dict get $clock_ports $related] $edge, $transition"
          set key [list [dict get $clock_ports $related] $check $edge $transition]
          if {![dict exists $left $key]} {
            missing $name $corner $arc_name "no such path in the layout"
            continue
          }
          set value [lindex [dict get $arc tables ${transition}_constraint values] 0]
          row $name $corner $arc_name $value [dict get $left $key] 0
          dict unset left $key
        }
      }
      dict for {key value} $left {
        missing $name $corner "$kind [lindex $key 1] [lindex $key 0] [lindex $key 2], [lindex $key 3]" "no arc in the view"
      }
    }
  }
}

if {[info exists ::env(JPE_VIEW_LEF)]} {
  set corner -
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  read_lef $::env(JPE_VIEW_LEF)
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} { error "$::env(JPE_VIEW_LEF) has no macro $level" }

  proc box_text {layer box} {
    return [format "%s %.3f %.3f %.3f %.3f" $layer {*}[lmap value $box {expr {$value / double($::dbu)}}]]
  }

  # Boxes of the first list without a box of the second on the same layer
  # within the grid, each used once
  proc unmatched {first second} {
    set left {}
    foreach item $first {
      set found -1
      set index 0
      foreach other $second {
        if {[lindex $other 0] eq [lindex $item 0]} {
          set near 1
          foreach a [lrange $item 1 4] b [lrange $other 1 4] {
            if {abs($a - $b) > $::grid} { set near 0; break }
          }
          if {$near} { set found $index; break }
        }
        incr index
      }
      if {$found < 0} {
        lappend left $item
      } else {
        set second [lreplace $second $found $found]
      }
    }
    return $left
  }

  proc pin_rows {name where left} {
    foreach item $left {
      set arc "[lindex $item 0] pin shape"
      missing $name - $arc "$where: [box_text [lindex $item 0] [lrange $item 1 4]]"
    }
  }

  # OUTLINE
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    missing $level - outline "[$master getWidth] x [$master getHeight] in the LEF, [$die dx] x [$die dy] in the layout"
  }

  # PINS AGAINST THE DATABASE
  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] $boxes]
  }
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $lef_pins $name]} {
      missing $name - pin "not in the LEF"
      continue
    }
    lassign [dict get $lef_pins $name] type direction lef_boxes
    if {$type ne [$bterm getSigType] || $direction ne [$bterm getIoType]} {
      missing $name - pin "$type $direction in the LEF, [$bterm getSigType] [$bterm getIoType] in the layout"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    pin_rows $name "LEF, not in the database" [unmatched $lef_boxes $boxes]
    pin_rows $name "database, not in the LEF" [unmatched $boxes $lef_boxes]
    incr checked
    incr compared
  }
  foreach name [dict keys $lef_pins] {
    if {[$block findBTerm $name] eq "NULL"} { missing $name - pin "in the LEF only" }
  }
  lappend rows "LEF pins against the database: $checked pins"

  # ANTENNA FIGURES
  # Every signal input needs its gate area and every output its driver's
  # diffusion, on the layer of the pin, and every signal pin the metal of its
  # net inside the level on at least one layer. The metal figures are checked
  # for presence only, not against the layout.
  set file [open $::env(JPE_VIEW_LEF)]
  set antennas [dict create]
  set metals [dict create]
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; continue }
    if {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)\s+LAYER\s+(\S+)\s*;} $line -> kind area layer]} {
      dict set antennas $pin $kind [list $area $layer]
    }
    if {$pin ne "" && [regexp {^\s*ANTENNAPARTIALMETALAREA\s+(\S+)\s+LAYER\s+(\S+)\s*;} $line -> area layer]} {
      dict lappend metals $pin [list $area $layer]
    }
  }
  close $file
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set kind [dict get {INPUT GATE OUTPUT DIFF} [$bterm getIoType]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {![dict exists $antennas $name $kind]} {
      missing $name - "antenna [string tolower $kind] area" "not in the LEF"
    } elseif {[lindex [dict get $antennas $name $kind] 0] <= 0 || [lindex [dict get $antennas $name $kind] 1] ne $layer} {
      missing $name - "antenna [string tolower $kind] area" "[dict get $antennas $name $kind] in the LEF, pin on $layer"
    } else {
      incr checked
      incr compared
    }
    if {![dict exists $metals $name]} {
      missing $name - "antenna partial metal area" "not in the LEF"
    } else {
      foreach entry [dict get $metals $name] {
        lassign $entry area layer
        if {!([string is double -strict $area] && $area > 0) || [$tech findLayer $layer] eq "NULL"} {
          missing $name - "antenna partial metal area" "$area on $layer in the LEF"
        }
      }
      incr compared
    }
  }
  lappend rows "LEF antenna figures: $checked pins"

  # PINS AGAINST THE GDS
  # Signal pins must match the pin shapes under their labels. Supply pins are
  # labelled once per layer, so their shapes are matched as one set, and each
  # supply label must sit on a shape of its own net.
  set file [open $::env(JPE_GDS_PINS)]
  set gds_pins [dict create]
  set supply_shapes {}
  set drawn [dict create]
  set scale 0
  while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
      dbu { set scale [expr {[lindex $line 1] * $dbu}] }
      pin {
        lassign $line - name layer
        set box [concat [list $layer] [lmap value [lrange $line 3 6] {expr {round($value * $scale)}}]]
        if {$name eq "-" || ([dict exists $lef_pins $name] && [lindex [dict get $lef_pins $name] 0] in {POWER GROUND})} {
          lappend supply_shapes $box
        }
        if {$name ne "-"} { dict lappend gds_pins $name $box }
      }
      label { missing [lindex $line 1] - "[lindex $line 2] label" "GDS label on no pin shape" }
      drawn { dict set drawn [lindex $line 1] [lmap value [lrange $line 2 5] {expr {round($value * $scale)}}] }
    }
  }
  close $file
  if {$scale != 1} { error "$::env(JPE_GDS_PINS): database unit differs from the layout's" }
  set supply_boxes {}
  set checked 0
  dict for {name entry} $lef_pins {
    lassign $entry type direction lef_boxes
    if {$type in {POWER GROUND}} {
      lappend supply_boxes {*}$lef_boxes
      if {![dict exists $gds_pins $name]} {
        missing $name - pin "no GDS label"
        continue
      }
      pin_rows $name "GDS label on a shape outside the LEF pin" [unmatched [dict get $gds_pins $name] $lef_boxes]
      continue
    }
    if {![dict exists $gds_pins $name]} {
      missing $name - pin "no GDS pin"
      continue
    }
    pin_rows $name "LEF, not in the GDS" [unmatched $lef_boxes [dict get $gds_pins $name]]
    pin_rows $name "GDS, not in the LEF" [unmatched [dict get $gds_pins $name] $lef_boxes]
    incr checked
    incr compared
  }
  foreach name [dict keys $gds_pins] {
    if {![dict exists $lef_pins $name]} { missing $name - pin "in the GDS only" }
  }
  pin_rows supply "LEF, not in the GDS" [unmatched $supply_boxes $supply_shapes]
  pin_rows supply "GDS, not in the LEF" [unmatched $supply_shapes $supply_boxes]
  lappend rows "LEF signal pins against the GDS: $checked pins; supply shapes: [llength $supply_boxes] in the LEF, [llength $supply_shapes] in the GDS"

  # OBSTRUCTIONS
  # Every routing layer that the layout draws must be covered by obstructions
  # wherever it is drawn, taken here as the extent of its drawing.
  proc covered {boxes window} {
    lassign $window left bottom right top
    set xs [list $left $right]
    set ys [list $bottom $top]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend xs [expr {max($left, min($right, $x0))}] [expr {max($left, min($right, $x1))}]
      lappend ys [expr {max($bottom, min($top, $y0))}] [expr {max($bottom, min($top, $y1))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
            set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
            break
          }
        }
      }
    }
    return [expr {$area / (double($right - $left) * ($top - $bottom))}]
  }
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set die_share [covered $boxes $outline]
    if {![dict exists $drawn $name]} {
      lappend rows [format "%-14s obstruction %5.1f%% of the outline, layer not drawn" $name [expr {100 * $die_share}]]
      continue
    }
    set drawn_share [covered $boxes [dict get $drawn $name]]
    set verdict [expr {$drawn_share < 1.0 ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { incr failures }
    incr compared
    lappend rows [format "%-14s obstruction %5.1f%% of the outline, %5.1f%% of the drawn extent  %s" \
      $name [expr {100 * $die_share}] [expr {100 * $drawn_share}] $verdict]
  }
}

if {![info exists corner]} { error "set JPE_VIEW_LIB or JPE_VIEW_LEF" }

# RESULT
set file [open $::env(JPE_RESULT) w]
puts $file [format "%-14s %-5s %-36s %9s %9s %9s  %s" port corner arc view own difference result]
foreach line $rows {
  puts $file $line
}
puts $file "$level views, [expr {$corner eq "-" ? "layout" : $corner}]: $compared items, $failures failed, $late late by over 50 ps"
close $file
puts [exec cat $::env(JPE_RESULT)]
if {$failures} {
  exit 1
}
