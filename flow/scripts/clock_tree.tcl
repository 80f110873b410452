set jpe_input 9_place
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
} else {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}
estimate_parasitics -placement
set clock_net [[$block findBTerm clk_core] getNet]

# EARLY CLOCK PINS
# The SRAM clock pins in the partition, and the partition clock pins at the
# top, must see the edge well before the registers. The builder would balance
# them with the registers, so they leave the clock net here and get an early
# branch of their own in the next stage. A second tree in the same session
# stops the builder (CTS-0065).
set early_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    set names {A_CLK A_BIST_CLK}
  } elseif {$master eq "jpe_channel"} {
    set names {clk_core}
  } else {
    continue
  }
  foreach name $names {
    set pin [$inst findITerm $name]
    if {[$pin getNet] eq $clock_net} {
      $pin disconnect
      lappend early_pins $pin
    }
  }
}
puts "Early clock pins: [llength $early_pins]"

# REGISTER TREES
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most 8 sinks.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list sg13g2_buf_16 -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none

# SPARE FLOPS
# Now that the tree has taken them as sinks, they are held like the other
# spare cells (plan, section Spare cells and metal changes).
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_ff* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Spare flops set dont_touch: $spare_flops"

write_db $::env(JPE_BUILD)/10_tree.odb
