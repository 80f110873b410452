source $::env(JPE_ROOT)/flow/scripts/libraries.tcl
read_db $::env(JPE_BUILD)/$jpe_input.odb
read_sdc $::env(JPE_ROOT)/constraints/$::env(JPE_LEVEL)/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
