source $::env(JPE_ROOT)/flow/scripts/libraries.tcl
set stage $::env(JPE_INPUT)
read_db $::env(JPE_BUILD)/$stage.odb

# PARASITICS BY CORNER
# Extraction changes the database's wires, so it runs in a session of its own
# and the stage that reads these files opens the database afresh. The scaling
# is that of the final views.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(JPE_BUILD)/${stage}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(JPE_BUILD)/${stage}_fast.spef
