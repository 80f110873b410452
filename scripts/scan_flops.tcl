suppress_message ORD 2011
foreach lef $::env(JPE_LEFS) {
  read_lef $lef
}
read_verilog $::env(JPE_CHANNEL_NETLIST)
read_verilog $::env(JPE_TOP_NETLIST)
link_design jpe_top
set block [ord::get_db_block]

# The buffers and delay cells that repair puts into a path pass it on.
proc passes {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc from_scan_in {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_in* [$bterm getName]]} { return 1 }
  }
  return 0
}

# CHAINS
# Each chain is followed back from its scan_out port, from a flop's SCD to
# the flop that drives it, across the partition boundaries, until its
# scan_in port. A flop on a branch that does not lead to scan_out is not
# shifted, so it counts as outside the chains.
set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    if {[from_scan_in $net]} {
      incr chains
      break
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![is_flop $inst] || [dict exists $on_chain [$inst getName]]} break
    dict set on_chain [$inst getName] 1
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} break
    set net [$scan_data getNet]
  }
}

# FLOPS OUTSIDE THE CHAINS
# Spare flops are outside, used or not. So are the plain read capture
# registers, loaded straight from an SRAM's A_DOUT, which scan insertion
# keeps without a scan mux.
proc sram_driven {net} {
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return [string match A_DOUT* [[$driver getMTerm] getName]] }
    if {![passes $inst]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set flops 0
set outside {}
set counts [dict create capture 0 spare 0 used 0 other 0]
set used {}
set others {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  incr flops
  set name [$inst getName]
  if {[dict exists $on_chain $name]} continue
  if {[regexp {(^|/)spare_\d\d_ff\d$} $name]} {
    set kind spare
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set kind used }
    }
  } elseif {[[$inst getMaster] findMTerm SCD] eq "NULL" && [sram_driven [[$inst findITerm D] getNet]]} {
    set kind capture
  } else {
    set kind other
  }
  dict incr counts $kind
  if {$kind eq "used"} { lappend used $name }
  if {$kind eq "other"} { lappend others $name }
  lappend outside [list $name [[$inst getMaster] getName] $kind]
}

# LIST AND VERDICT
set file [open $::env(JPE_RESULT) w]
foreach entry [lsort -dictionary -index 0 $outside] {
  puts $file [join $entry " "]
}
close $file
puts [format "SCAN flops %d: %d on %d chains, %d outside the chains (%d read capture registers, %d unused spare flops, %d used spare flops, %d others)" \
  $flops [dict size $on_chain] $chains [llength $outside] [dict get $counts capture] [dict get $counts spare] \
  [dict get $counts used] [dict get $counts other]]
set joined [lsort -dictionary [lmap name [dict keys $on_chain] {
  if {[regexp {(^|/)spare_\d\d_ff\d$} $name]} { set name } else continue
}]]
puts "SCAN spare flops on the chains: [expr {[llength $joined] ? $joined : "none"}]"
puts "SCAN used spare flops outside the chains: [expr {[llength $used] ? [lsort -dictionary $used] : "none"}]"
foreach name [lsort -dictionary $others] {
  puts "SCAN FAIL $name is outside the chains and neither a spare flop nor a read capture register"
}
