foreach lib $::env(JPE_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(JPE_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(JPE_SPEF)
