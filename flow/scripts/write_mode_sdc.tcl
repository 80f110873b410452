# Writes one mode's constraints with every port delay resolved to its
# reference register, so that the hand-off SDC needs no sign-off helper.
set level $::env(JPE_LEVEL)
set mode $::env(JPE_MODE)
define_corners slow
foreach lib $::env(JPE_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(JPE_BUILD)/final.odb
read_spef $::env(JPE_BUILD)/${level}_slow.spef

set ::clock_tree_built 1
read_sdc $::env(JPE_ROOT)/constraints/$level/$mode.sdc
write_sdc -no_timestamp $::env(JPE_BUILD)/${level}_$mode.sdc
