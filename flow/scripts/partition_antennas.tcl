# PARTITION PIN ANTENNAS
# The partition's LEF gives each pin the metal of its net inside the
# partition (ANTENNAPARTIALMETALAREA), but this OpenROAD's antenna checker
# does not add it to the ratio of the net at the top. Without it, the top
# read 139 on the partition input ld_addr[1] of u_ch0 where the kit's antenna
# deck, read with only the diffusion joined at each layer, gave 249 in the
# merged GDS of release 1.1 (limit 200), and 16 partition inputs there were
# over 200.
#
# While the top repairs antennas, each partition input pin's gate area is
# therefore taken as 0.8 (g - A / 200), with g its ANTENNAGATEAREA, A the sum
# of its ANTENNAPARTIALMETALAREA over all layers and 200 the kit's cumulative
# area ratio (ANTENNACUMAREARATIO of every metal in the kit's technology
# LEF). Without the factor, a net whose metal at the top is M fails where
# M / (g - A / 200) > 200, that is where (M + A) / g > 200, as if the checker
# added the partition's metal to the net. Summing A over all layers is the
# cautious choice: the partition's metal above the layer being checked counts
# too. The factor 0.8 is a margin of 25% on the ratio of these pins: on a
# trial build with the partition's metal taken in this way, the checker read
# the partition input ld_wdata[13] of u_ch3 at 198.4 where the kit's deck read
# 241.6, and the repair's own -ratio_margin added no diode on the routed
# wires once the check passed. Pins whose own metal reaches the limit keep a
# twentieth of their gate area. The true gate areas are put back before the
# database is written.

proc partition_pin_antennas {lefs} {
  set pins [dict create]
  foreach lef $lefs {
    set file [open $lef]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set pin ""; continue }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
      if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; continue }
      if {$pin eq ""} continue
      if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)\s+LAYER\s+(\S+)\s*;} $line -> area layer]} {
        dict set pins [list $macro $pin] gate [list $area $layer]
      } elseif {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+(\S+)\s+LAYER\s+(\S+)\s*;} $line -> area layer]} {
        dict lappend pins [list $macro $pin] metal $area
      }
    }
    close $file
  }
  return $pins
}

# mode: "partial" takes the partition's metal into the gate areas, "true"
# puts the LEF's gate areas back. Returns the number of pins set.
proc partition_gate_areas {mode} {
  set db [ord::get_db]
  set tech [$db getTech]
  set count 0
  dict for {key entry} [partition_pin_antennas $::env(JPE_MACRO_LEFS)] {
    lassign $key macro pin
    if {![dict exists $entry gate]} continue
    lassign [dict get $entry gate] gate layer
    set metal 0.0
    if {[dict exists $entry metal]} {
      foreach area [dict get $entry metal] { set metal [expr {$metal + $area}] }
    }
    set master [$db findMaster $macro]
    if {$master eq "NULL"} { error "partition antennas: no master $macro" }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "partition antennas: $macro has no pin $pin" }
    set area $gate
    if {$mode eq "partial"} {
      set area [expr {max(0.05 * $gate, 0.8 * ($gate - $metal / 200.0))}]
    } elseif {$mode ne "true"} {
      error "partition antennas: mode $mode"
    }
    set model [$mterm createDefaultAntennaModel]
    $model addGateAreaEntry $area [$tech findLayer $layer]
    incr count
  }
  if {$count == 0} { error "partition antennas: no partition input with a gate area in $::env(JPE_MACRO_LEFS)" }
  puts "Partition input gate areas ($mode): $count pins"
  return $count
}
