export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = jpe_channel
export DESIGN_NICKNAME  = jpe_channel

export VERILOG_FILES    = $(JPE_RTL_FILES)
export SDC_FILE         = $(JPE_ROOT)/constraints/jpe_channel/flow.sdc

# LIBRARIES
include $(JPE_ROOT)/flow/views.mk

export ADDITIONAL_LEFS  = $(SRAM_LEFS)
export ADDITIONAL_GDS   = $(SRAM_GDS)
export ADDITIONAL_LIBS  = $(SRAM_SLOW_LIBS)
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)

# Logic is mapped against the slow corner, where the 115 MHz target is set.
export LIB_FILES        = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Clock gates come only from the RTL's wrapper around sg13g2_slgcp_1, whose test
# enable is scan_en. No clock gating pass is run, because an inferred gate would
# have its test enable tied low and stop scan shift. Both gate cells also stay out
# of mapping and sizing.
export DONT_USE_CELLS  += sg13g2_lgcp_1 sg13g2_slgcp_1
