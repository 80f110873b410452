set jpe_input 7_global_place
source $::env(JPE_ROOT)/flow/scripts/open.tcl

# CHAIN PLAN
# Scan port bits by clock domain, as fixed in the interface
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set chain_bits {clk_core {0 1 2 3} ring_clk {4}}
} else {
  set chain_bits {clk_core {20 21} ring_clk {22}}
}
set max_length 1000
set asynchronous_ports {rst_core_n ring_rst_n mbist_en}

# The instance pin or port that drives a net, looking through buffers and inverters
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# The clock port behind a flop's clock pin, through clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} { return $object }
    if {$kind ne "pin"} { return "" }
    set clock_pin [[$object getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} { return "" }
    set net [$clock_pin getNet]
  }
}

# The flops, ports and tie cells that reach a net through a few levels of
# logic without a clock
proc sources_of {net depth} {
  lassign [driver_of $net] kind object
  if {$kind ne "pin"} { return [list [list $kind $object]] }
  set inst [$object getInst]
  if {[$inst findITerm CLK] ne "NULL" || $depth == 0} { return [list [list pin $object]] }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    lappend sources {*}[sources_of [$iterm getNet] [expr {$depth - 1}]]
  }
  return $sources
}

# A synchronizer's first stage takes its D from another clock domain, from an
# asynchronous input, or from a tie cell (reset synchronizers). The search
# looks through logic, because the test-mode bypass of a reset synchronizer
# puts a mux between its last stage and the next synchronizer.
proc first_stage {inst domain} {
  foreach source [sources_of [[$inst findITerm D] getNet] 3] {
    lassign $source kind object
    if {$kind eq "port" && $object in $::asynchronous_ports} { return 1 }
    if {$kind ne "pin"} continue
    set cell [$object getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} { return 1 }
    if {[$cell findITerm CLK] eq "NULL" || [$cell findITerm D] eq "NULL"} continue
    if {[clock_domain $cell] ne $domain} { return 1 }
  }
  return 0
}

# A flop without a reset has its RESET_B on a tie cell. Its output is unknown
# after reset, so it must not drive a scan output.
proc has_reset {inst} {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL"} { return 0 }
  lassign [driver_of [$reset_pin getNet]] kind object
  if {$kind eq "port"} { return 1 }
  if {$kind ne "pin"} { return 0 }
  return [expr {![string match sg13g2_tie* [[[$object getInst] getMaster] getName]]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY DOMAIN
# Plain flops (the SRAM read capture registers) have no scan pin and stay off.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set domain [clock_domain $inst]
  if {![dict exists $chain_bits $domain]} {
    error "scan flop [$inst getName] has no known clock ($domain)"
  }
  lassign [location $inst] x y
  dict lappend flops $domain [list $inst $x $y]
}

# ORDER BY PLACEMENT
# In the partition each chain sweeps one horizontal band, east along its upper
# half and back west along its lower half, so that it starts and ends at the
# west pins. At the top the flops sit in strips around the partitions, and each
# chain takes every n-th of them in their order around the die centre from the
# south pins, so that it runs once round the ring and starts and ends beside
# those pins. Chains of one arc each ended up to 1.9 mm from their pins, and
# the port paths took six repeaters in series (release 1.5 trial).
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set pi [expr {acos(-1)}]
set chains {}
dict for {domain bits} $chain_bits {
  set members [dict get $flops $domain]
  set count [llength $bits]
  set per_chain [expr {int(ceil(double([llength $members]) / $count))}]
  if {$per_chain > $max_length} {
    error "$domain needs chains of $per_chain flops, over $max_length"
  }
  if {$::env(JPE_LEVEL) eq "jpe_channel"} {
    set sorted [lsort -real -index 2 $members]
  } else {
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set angle [expr {fmod(atan2($y - $centre_y, $x - $centre_x) + 2.5 * $pi, 2 * $pi)}]
      lappend keyed [linsert $member end $angle]
    }
    set sorted [lsort -real -index 3 $keyed]
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$::env(JPE_LEVEL) eq "jpe_channel"} {
      set group [lrange $sorted [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    } else {
      set group {}
      for {set position $index} {$position < [llength $sorted]} {incr position $count} {
        lappend group [lindex $sorted $position]
      }
    }
    if {$::env(JPE_LEVEL) eq "jpe_channel"} {
      set half [expr {[llength $group] / 2}]
      set lower [lsort -real -decreasing -index 1 [lrange $group 0 [expr {$half - 1}]]]
      set upper [lsort -real -index 1 [lrange $group $half end]]
      set group [concat $upper $lower]
    }
    set order {}
    foreach member $group {
      lappend order [lindex $member 0]
    }

    # No chain ends on a synchronizer's first stage or on a flop without a
    # reset. The nearest earlier flop that is neither takes the last place.
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap > 0 && ([first_stage [lindex $order $swap] $domain] || ![has_reset [lindex $order $swap]])} {
      incr swap -1
    }
    if {$swap != $last} {
      set moved [lindex $order $swap]
      set order [linsert [lreplace $order $swap $swap] end $moved]
    }
    lappend chains [list [lindex $bits $index] $domain $order]
  }
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(JPE_BUILD)/reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain bit domain order
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$bit"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $q connect $previous
    }
  }

  # The RTL ties every scan output low. The tie goes, and the port joins the
  # chain's last flop.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  puts $report "chain $bit $domain [llength $order] flops"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "Scan chain $bit on $domain: [llength $order] flops, ends at [[lindex $order end] getName]"
}
close $report

write_db $::env(JPE_BUILD)/8_stitch.odb
