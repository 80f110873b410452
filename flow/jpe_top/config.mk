export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = jpe_top
export DESIGN_NICKNAME  = jpe_top

export VERILOG_FILES    = $(JPE_RTL_FILES)
export SDC_FILE         = $(JPE_ROOT)/constraints/jpe_top/flow.sdc

# LIBRARIES
include $(JPE_ROOT)/flow/views.mk

# The channel is a hardened block here, so its SRAMs are only needed to elaborate
# its RTL before it is blackboxed.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)

# Logic is mapped against the slow corner, where the 115 MHz target is set.
export LIB_FILES        = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL     = 0
export SYNTH_BLACKBOXES       = jpe_channel
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Clock gates come only from the RTL's wrapper around sg13g2_slgcp_1, whose test
# enable is scan_en. No clock gating pass is run, because an inferred gate would
# have its test enable tied low and stop scan shift. Both gate cells also stay out
# of mapping and sizing.
export DONT_USE_CELLS  += sg13g2_lgcp_1 sg13g2_slgcp_1
