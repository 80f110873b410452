set jpe_input 4_pins
source $::env(JPE_ROOT)/flow/scripts/open.tcl

# READ CAPTURE REGISTERS
# Flops loaded straight from an SRAM's A_DOUT stay plain, because a scan mux
# would sit in the read path. They are held out of scan_replace.
set capture 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$cell getMaster] isSequential]} {
        $cell setDoNotTouch 1
        incr capture
      }
    }
  }
}

# SCAN FLOPS
# The kit's scan flops are swapped in here, before the grid, because
# scan_replace fails on IHP once the grid is built.
set_dft_config -max_length 1000 -clock_mixing no_mix
scan_replace

foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} { $inst setDoNotTouch 0 }
}
puts "Read capture registers kept plain: $capture"

write_db $::env(JPE_BUILD)/5_scan.odb
