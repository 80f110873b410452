ORFS      ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
OPENROAD  ?= openroad
THREADS   ?= 4
BUILD     ?= build
RTL_DIR   ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))

PLATFORM_DIR := $(ORFS)/platforms/ihp-sg13g2
include flow/views.mk

export JPE_ROOT := $(CURDIR)
export PDK_ROOT
export PLATFORM_DIR
export QT_QPA_PLATFORM ?= offscreen

.PHONY: all place abstract signoff check-floorplan check-floorplan-bad ci ci-bench ci-layout ci-early clean FORCE
all: place

# LIBRARIES BY LEVEL
CHANNEL_VIEWS = $(BUILD)/jpe_channel/jpe_channel.lef $(BUILD)/jpe_channel/jpe_channel_slow.lib \
                $(BUILD)/jpe_channel/jpe_channel_typ.lib $(BUILD)/jpe_channel/jpe_channel_fast.lib
SLOW_LIBS_jpe_channel  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
TYP_LIBS_jpe_channel   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)
FAST_LIBS_jpe_channel  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
MACRO_LEFS_jpe_channel = $(SRAM_LEFS)
SLOW_LIBS_jpe_top      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BUILD)/jpe_channel/jpe_channel_slow.lib
FAST_LIBS_jpe_top      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(BUILD)/jpe_channel/jpe_channel_fast.lib
MACRO_LEFS_jpe_top     = $(BUILD)/jpe_channel/jpe_channel.lef

# The top is built on the placed partition's views
VIEWS_jpe_top = $(CHANNEL_VIEWS)

# Inputs that every layout stage of a level reads
COMMON_jpe_channel = flow/scripts/libraries.tcl flow/scripts/open.tcl flow/scripts/tracks.tcl \
                     constraints/clocks.sdc $(wildcard constraints/jpe_channel/*.sdc) flow/views.mk
COMMON_jpe_top     = flow/scripts/libraries.tcl flow/scripts/open.tcl flow/scripts/tracks.tcl \
                     constraints/clocks.sdc $(wildcard constraints/jpe_top/*.sdc) $(CHANNEL_VIEWS)

$(BUILD):
	mkdir -p $@

# SYNTHESIS
# ORFS runs in a work folder of its own. Its synthesis results are cleared
# first, because the stamp has already decided that the inputs changed.
define SYNTH
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): 1_synth"
	@$(MAKE) -C $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
	  JPE_RTL_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(THREADS) clean_synth >/dev/null
	@/usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(MAKE) -C $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
	  JPE_RTL_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(THREADS) \
	  $(abspath $(BUILD))/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/1_synth.log
	@cp $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $(BUILD)/$(1)/reports/synth_stat.txt
	@cp $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@
$(BUILD)/$(1)/stamps/1_synth: FORCE | $(BUILD)
	@scripts/stamp.sh $$@ $(RTL_FILES) flow/$(1)/config.mk flow/views.mk
.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

# LAYOUT STAGES
# $(1) level, $(2) database written, $(3) script, $(4) database read, $(5) target.
# A stage fails on a constraint that matches nothing and on an unconstrained
# endpoint, and its database is then removed.
define STAGE
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@JPE_LEVEL=$(1) JPE_BUILD=$(abspath $(BUILD))/$(1) \
	  JPE_SLOW_LIBS="$(SLOW_LIBS_$(1))" JPE_FAST_LIBS="$(FAST_LIBS_$(1))" JPE_MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; rm -f $$@; exit 1; }
	@! grep -E "STA-0366|STA-0471|unconstrained endpoint" $(BUILD)/$(1)/logs/$(2).log || { rm -f $$@; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/$(2).log
$(BUILD)/$(1)/stamps/$(2): $(4) $(VIEWS_$(1)) FORCE | $(BUILD)
	@scripts/stamp.sh $$@ $(4) $(3) $(COMMON_$(1))
.PHONY: $(1)-$(5)
$(1)-$(5): $(BUILD)/$(1)/$(2).odb
endef

$(eval $(call SYNTH,jpe_channel))
$(eval $(call STAGE,jpe_channel,2_floorplan,flow/jpe_channel/floorplan.tcl,$(BUILD)/jpe_channel/1_synth.v,floorplan))
$(eval $(call STAGE,jpe_channel,3_macros,flow/jpe_channel/macros.tcl,$(BUILD)/jpe_channel/2_floorplan.odb,macros))
$(eval $(call STAGE,jpe_channel,4_pins,flow/jpe_channel/pins.tcl,$(BUILD)/jpe_channel/3_macros.odb,pins))
$(eval $(call STAGE,jpe_channel,5_scan,flow/scripts/scan_replace.tcl,$(BUILD)/jpe_channel/4_pins.odb,scan))
$(eval $(call STAGE,jpe_channel,6_pdn,flow/jpe_channel/pdn.tcl,$(BUILD)/jpe_channel/5_scan.odb,pdn))
$(eval $(call STAGE,jpe_channel,7_global_place,flow/scripts/global_place.tcl,$(BUILD)/jpe_channel/6_pdn.odb,global-place))
$(eval $(call STAGE,jpe_channel,8_stitch,flow/scripts/scan_stitch.tcl,$(BUILD)/jpe_channel/7_global_place.odb,stitch))
$(eval $(call STAGE,jpe_channel,9_place,flow/scripts/detail_place.tcl,$(BUILD)/jpe_channel/8_stitch.odb,place))

$(eval $(call SYNTH,jpe_top))
$(eval $(call STAGE,jpe_top,2_floorplan,flow/jpe_top/floorplan.tcl,$(BUILD)/jpe_top/1_synth.v,floorplan))
$(eval $(call STAGE,jpe_top,3_macros,flow/jpe_top/macros.tcl,$(BUILD)/jpe_top/2_floorplan.odb,macros))
$(eval $(call STAGE,jpe_top,4_pins,flow/jpe_top/pins.tcl,$(BUILD)/jpe_top/3_macros.odb,pins))
$(eval $(call STAGE,jpe_top,5_scan,flow/scripts/scan_replace.tcl,$(BUILD)/jpe_top/4_pins.odb,scan))
$(eval $(call STAGE,jpe_top,6_pdn,flow/jpe_top/pdn.tcl,$(BUILD)/jpe_top/5_scan.odb,pdn))
$(eval $(call STAGE,jpe_top,7_global_place,flow/scripts/global_place.tcl,$(BUILD)/jpe_top/6_pdn.odb,global-place))
$(eval $(call STAGE,jpe_top,8_stitch,flow/scripts/scan_stitch.tcl,$(BUILD)/jpe_top/7_global_place.odb,stitch))
$(eval $(call STAGE,jpe_top,9_place,flow/scripts/detail_place.tcl,$(BUILD)/jpe_top/8_stitch.odb,place))

# PARTITION VIEWS
# Each corner's Liberty is written in a session of its own. With several corners
# loaded, the fast view would get the slow clock-to-output and hide hold
# misses at the top.
$(BUILD)/jpe_channel/jpe_channel.lef: $(BUILD)/jpe_channel/stamps/abstract
	@mkdir -p $(BUILD)/jpe_channel/logs
	@for corner in slow typ fast; do \
	  echo "jpe_channel: abstract $$corner"; \
	  JPE_LEVEL=jpe_channel JPE_BUILD=$(abspath $(BUILD))/jpe_channel JPE_CORNER=$$corner \
	  JPE_SLOW_LIBS="$(SLOW_LIBS_jpe_channel)" JPE_TYP_LIBS="$(TYP_LIBS_jpe_channel)" \
	  JPE_FAST_LIBS="$(FAST_LIBS_jpe_channel)" \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/jpe_channel/abstract.tcl \
	    > $(BUILD)/jpe_channel/logs/abstract_$$corner.log 2>&1 \
	  || { tail -n 20 $(BUILD)/jpe_channel/logs/abstract_$$corner.log; exit 1; }; \
	done
$(BUILD)/jpe_channel/jpe_channel_slow.lib $(BUILD)/jpe_channel/jpe_channel_typ.lib \
$(BUILD)/jpe_channel/jpe_channel_fast.lib: $(BUILD)/jpe_channel/jpe_channel.lef
$(BUILD)/jpe_channel/stamps/abstract: $(BUILD)/jpe_channel/9_place.odb FORCE | $(BUILD)
	@scripts/stamp.sh $@ $< flow/jpe_channel/abstract.tcl $(COMMON_jpe_channel)
.PHONY: jpe_channel-abstract
jpe_channel-abstract: $(BUILD)/jpe_channel/jpe_channel.lef

# SETUP BY MODE
# Each mode is read in a session of its own, at the slow corner only.
MODES = func mbist shift
define TIMING
.PHONY: $(1)-timing
$(1)-timing: $(BUILD)/$(1)/9_place.odb
	@for mode in $(MODES); do \
	  JPE_LEVEL=$(1) JPE_BUILD=$(abspath $(BUILD))/$(1) JPE_MODE=$$$$mode JPE_SLOW_LIBS="$(SLOW_LIBS_$(1))" \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/report_modes.tcl \
	    > $(BUILD)/$(1)/logs/timing_$$$$mode.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/timing_$$$$mode.log; exit 1; }; \
	  cat $(BUILD)/$(1)/reports/place_timing_$$$$mode.txt; \
	done
endef
$(eval $(call TIMING,jpe_channel))
$(eval $(call TIMING,jpe_top))

place: jpe_channel-place jpe_top-place
abstract: jpe_channel-abstract

# FLOORPLAN CHECKS
check-floorplan: $(BUILD)/jpe_channel/9_place.odb $(BUILD)/jpe_top/9_place.odb
	JPE_LEVEL=jpe_channel JPE_CHECK_DB=$(BUILD)/jpe_channel/9_place.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	JPE_LEVEL=jpe_top JPE_CHECK_DB=$(BUILD)/jpe_top/9_place.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The case must fail. Its pass would mean that the check no longer sees a
# rotated macro and a pin on the wrong side.
check-floorplan-bad: tests/cases/jpe_channel_bad_floorplan.def
	! JPE_LEVEL=jpe_channel JPE_CHECK_DEF=$< JPE_MACRO_LEFS="$(SRAM_LEFS)" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
# The bench and sign-off's front checks, the partition through placement held
# to the floorplan and scan targets, and each level's constraints before routing
ci: ci-bench ci-layout ci-early

ci-bench:
	signoff run signoff/jpe_top.toml --only lock,design,bench

ci-layout: jpe_channel-place
	JPE_LEVEL=jpe_channel JPE_CHECK_DB=$(BUILD)/jpe_channel/9_place.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-bad

ci-early: $(BUILD)/jpe_channel/9_place.odb $(BUILD)/jpe_top/1_synth.v
	signoff run signoff/jpe_channel.toml --early $(BUILD)/jpe_channel/9_place.odb
	signoff run signoff/jpe_top.toml --early $(BUILD)/jpe_top/1_synth.v

# FULL REBUILD
# Later stages (clock tree, routing, final views and the hand-off files) are
# appended to LAYOUT_TARGETS as they are written.
LAYOUT_TARGETS = jpe_channel-place jpe_channel-abstract jpe_top-place
signoff:
	rm -rf $(BUILD)/jpe_channel $(BUILD)/jpe_top
	$(MAKE) $(LAYOUT_TARGETS) check-floorplan
	signoff run signoff/jpe_channel.toml
	signoff run signoff/jpe_top.toml

clean:
	rm -rf $(BUILD)/jpe_channel $(BUILD)/jpe_top

FORCE:
