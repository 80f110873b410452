# The NAND of the first cluster whose NAND is unused is taken into use with
# one input left open: its output drives a new net and its B input leaves the
# tie. The used-spare rule must fail on that input.
read_db $::env(JPE_CHECK_DB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d\d_nand0$} [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} { error "[file tail $::env(JPE_CHECK_DB)] holds no unused spare NAND" }
set chosen [$block findInst [lindex [lsort $names] 0]]

# CHANGE
# The cell and its tie net are dont_touch, which bars the edit, so the flags
# are cleared for it and set again.
set tie [[$chosen findITerm B] getNet]
$chosen setDoNotTouch 0
$tie setDoNotTouch 0
[$chosen findITerm B] disconnect
[$chosen findITerm Y] connect [odb::dbNet_create $block case_spare_output]
$tie setDoNotTouch 1
$chosen setDoNotTouch 1
write_db $::env(JPE_CASE_DB)
puts "[$chosen getName] drives case_spare_output with B open"
