# EARLY AND LATE CLOCK-TO-OUTPUT
# The latest and earliest arrival at each output for each launching clock
# edge and output transition, without derates, as write_timing_model sees the
# layout. The early view takes the late tables less this spread.
proc output_spreads {} {
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_name $clock] [get_full_name $source]
    }
  }
  unset_timing_derate
  set arrivals [dict create]
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach transition {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
                         -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> launch mark]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]]
                               - [sta::time_sta_ui [[sta::find_clock $launch] time $edge]]}]
            set key [list $name [dict get $clock_ports $launch] $edge $transition $side]
            if {![dict exists $arrivals $key]
                || ($side eq "max" && $arrival > [dict get $arrivals $key])
                || ($side eq "min" && $arrival < [dict get $arrivals $key])} {
              dict set arrivals $key $arrival
            }
          }
        }
      }
    }
  }
  set spreads [dict create]
  dict for {key arrival} $arrivals {
    if {[lindex $key end] ne "max"} continue
    set early [lreplace $key end end min]
    if {![dict exists $arrivals $early]} { error "[lindex $key 0]: no earliest arrival for [lrange $key 1 3]" }
    dict set spreads [lrange $key 0 end-1] [expr {$arrival - [dict get $arrivals $early]}]
  }
  return $spreads
}

# SUPPLY PINS
proc supply_pins {block} {
  set supplies [dict create]
  foreach bterm [$block getBTerms] {
    switch -- [$bterm getSigType] {
      POWER { dict set supplies [$bterm getName] primary_power }
      GROUND { dict set supplies [$bterm getName] primary_ground }
    }
  }
  if {[llength [dict values $supplies primary_power]] != 1 || [llength [dict values $supplies primary_ground]] != 1} {
    error "expected one power and one ground pin, found [dict keys $supplies]"
  }
  return $supplies
}

# LIBERTY VIEWS
# The model from write_timing_model gets voltage_map and pg_pin groups for the
# supplies, which it writes as plain inputs, and a related supply on every
# signal pin. The early view is the same library with each clock-to-output
# table moved by its spread.
proc write_liberty_views {model late early supplies spreads} {
  set file [open $model]
  set lines [split [read $file] \n]
  close $file
  foreach {name type} $supplies { dict set supply_of $type $name }
  foreach {view path} [list late $late early $early] {
    set out {}
    set skip 0
    set pin ""
    set timing_type ""
    set related ""
    set table ""
    set shifted 0
    foreach line $lines {
      if {$skip} {
        if {[string trim $line] eq "\}"} { set skip 0 }
        continue
      }
      if {[regexp {^(\s*)library\s*\(\s*(\S+)\s*\)\s*\{$} $line -> indent library]} {
        if {$view eq "early"} { set library ${library}_early }
        lappend out "${indent}library ($library) \{"
        continue
      }
      if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent volts]} {
        lappend out $line
        lappend out "${indent}voltage_map ([dict get $supply_of primary_power], $volts);"
        lappend out "${indent}voltage_map ([dict get $supply_of primary_ground], 0.0);"
        continue
      }
      if {[regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> indent pin]} {
        if {[dict exists $supplies $pin]} {
          lappend out "${indent}pg_pin(\"$pin\") \{" "${indent}  voltage_name : $pin;" \
            "${indent}  pg_type : [dict get $supplies $pin];" "${indent}\}"
          set skip 1
          continue
        }
        lappend out $line "${indent}  related_power_pin : [dict get $supply_of primary_power];" \
          "${indent}  related_ground_pin : [dict get $supply_of primary_ground];"
        continue
      }
      if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {}
      if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> timing_type]} {}
      if {[regexp {^\s*timing\s*\(\s*\)\s*\{$} $line]} { set timing_type "" }
      if {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{$} $line -> table]} {}
      if {$view eq "early" && $timing_type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
          && [regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;)$} $line -> head values tail]} {
        set key [list $pin $related [expr {$timing_type eq "rising_edge" ? "rise" : "fall"}] \
                   [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
        if {![dict exists $spreads $key]} { error "$pin: no spread for $key" }
        set spread [dict get $spreads $key]
        set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $spread}]}]
        set line "$head[join $values ,]$tail"
        incr shifted
      }
      lappend out $line
    }
    if {$view eq "early" && $shifted != [dict size $spreads]} {
      error "$early: $shifted tables moved for [dict size $spreads] spreads"
    }
    set file [open $path w]
    puts -nonewline $file [join $out \n]
    close $file
  }
}

# ANTENNA FIGURES
# Gate and diffusion areas of the kit's cell pins, summed per pin over the
# layers that the cell LEF gives
proc cell_antennas {lefs} {
  set areas [dict create]
  foreach lef $lefs {
    set file [open $lef]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set pin ""; continue }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
      if {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        dict set areas [list $macro $pin] $kind [expr {([dict exists $areas [list $macro $pin] $kind]
          ? [dict get $areas [list $macro $pin] $kind] : 0.0) + $area}]
      }
    }
    close $file
  }
  return $areas
}

# Metal area of a net's routed wire by layer, in um2: each segment as its
# length plus one width (the default extension of half a width at each
# end) times its width, each via enclosure as drawn, each patch as the
# layer's minimum area, and the pin shapes of the level's own ports.
# Overlaps are counted twice.
proc net_metal_areas {block net} {
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr areas [[$box getTechLayer] getName] 0
        dict set areas [[$box getTechLayer] getName] [expr {[dict get $areas [[$box getTechLayer] getName]]
          + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $areas }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set last {}
  set width 0
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        # PATH, JUNCTION, SHORT, VWIRE: a new path from a known point
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
      }
      4 - 5 {
        # POINT, POINT_EXT
        set point [lrange [$decoder getPoint] 0 1]
        set layer [$decoder getLayer]
        if {[llength $last] == 2} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          if {$length > 0} {
            set name [$layer getName]
            if {![dict exists $areas $name]} { dict set areas $name 0.0 }
            dict set areas $name [expr {[dict get $areas $name] + double($length + $width) * $width / $dbu / $dbu}]
          }
        }
        set last $point
      }
      6 - 7 {
        # VIA, TECH_VIA: the via's metal, and the path goes on from the same
        # point on its other layer
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          if {[[$box getTechLayer] getType] ne "ROUTING"} continue
          if {![dict exists $areas $name]} { dict set areas $name 0.0 }
          dict set areas $name [expr {[dict get $areas $name] + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        }
        set layer [$decoder getLayer]
        set width [$layer getWidth]
      }
      8 {
        # RECT: a patch that the router adds for the layer's minimum area.
        # Its offsets cannot be read from Tcl, so it counts as the minimum
        # area, which it does not exceed.
        set name [[$decoder getLayer] getName]
        if {![dict exists $areas $name]} { dict set areas $name 0.0 }
        dict set areas $name [expr {[dict get $areas $name] + [[$decoder getLayer] getArea]}]
      }
      11 {
        # RULE: a non-default width
        set rule [$decoder getRule]
        if {$rule ne "NULL"} { set width [$rule getWidth] }
      }
      9 - 10 {}
      12 { break }
      default { error "[$net getName]: wire opcode $op not read" }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $areas
}

proc layer_order {tech a b} {
  return [expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}]
}

# Each signal pin of the abstract gets the gate area on its net and the
# diffusion of the net's driver or diodes, on the pin's own layer, and the
# metal area of its net inside the level on each layer, which a chip's
# antenna check adds to its own metal on the net.
proc write_lef_antennas {block cell_lefs lef_in lef_out} {
  set cells [cell_antennas $cell_lefs]
  set figures [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      set areas [expr {[dict exists $cells $key] ? [dict get $cells $key] : {}}]
      if {[$iterm isInputSignal] && [dict exists $areas GATE]} {
        set gate [expr {$gate + [dict get $areas GATE]}]
      } elseif {[dict exists $areas DIFF]} {
        set diffusion [expr {$diffusion + [dict get $areas DIFF]}]
      } else {
        error "[$bterm getName]: no antenna area for [join $key /]"
      }
    }
    if {[$bterm getIoType] eq "INPUT" && $gate == 0.0} { error "[$bterm getName]: input reaches no gate" }
    if {[$bterm getIoType] eq "OUTPUT" && $diffusion == 0.0} { error "[$bterm getName]: output has no driver" }
    dict set figures [$bterm getName] [list $layer $gate $diffusion [net_metal_areas $block $net]]
  }
  set tech [[$block getDataBase] getTech]

  set file [open $lef_in]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set written 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^(\s*)USE (SIGNAL|CLOCK) ;} $line -> indent use] && [dict exists $figures $pin]} {
      lassign [dict get $figures $pin] layer gate diffusion metal
      foreach name [lsort -command [list layer_order $tech] [dict keys $metal]] {
        lappend out [format "%sANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $indent [dict get $metal $name] $name]
      }
      if {$diffusion > 0.0} { lappend out [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent $diffusion $layer] }
      if {$gate > 0.0} {
        lappend out "${indent}ANTENNAMODEL OXIDE1 ;"
        lappend out [format "%sANTENNAGATEAREA %.4f LAYER %s ;" $indent $gate $layer]
      }
      incr written
    }
  }
  if {$written != [dict size $figures]} { error "$lef_in: antenna figures written for $written of [dict size $figures] pins" }
  set file [open $lef_out w]
  puts -nonewline $file [join $out \n]
  close $file
  return $figures
}
