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

.PHONY: all place abstract signoff check-floorplan check-floorplan-bad ci ci-bench ci-layout ci-early port-budgets clean FORCE
all: place

# LAYOUT UNDER CHECK
# The checks, the view checks, the hand-off, the spare lists and the pin
# tables read each level's layout from its folder LAYOUT_LEVEL and the
# synthesized netlist from SYNTH_LEVEL, and expect metal revision REVISION
# at both levels. A metal revision points them at its own folders with their
# own chain reports, and keeps the base's floorplan database and spare list,
# which a metal change leaves valid.
LAYOUT_jpe_channel ?= $(BUILD)/jpe_channel
LAYOUT_jpe_top     ?= $(BUILD)/jpe_top
SYNTH_jpe_channel  ?= $(BUILD)/jpe_channel/1_synth.v
SYNTH_jpe_top      ?= $(BUILD)/jpe_top/1_synth.v
REVISION           ?= 0

# The stage variables below name the base's channel views. The checks take
# the channel's views from its layout folder instead.
from_layout = $(patsubst $(BUILD)/jpe_channel/%,$(LAYOUT_jpe_channel)/%,$(1))

# Only a check of the base itself names the base's floorplan database as a
# prerequisite, so that a check of a metal revision never rebuilds a base
# stage.
on_base = $(if $(filter $(BUILD)/jpe_channel,$(LAYOUT_jpe_channel)),$(1))

# LIBRARIES BY LEVEL
CHANNEL_VIEWS = $(BUILD)/jpe_channel/jpe_channel.lef $(BUILD)/jpe_channel/jpe_channel_slow.lib \
                $(BUILD)/jpe_channel/jpe_channel_typ.lib $(BUILD)/jpe_channel/jpe_channel_fast.lib \
                $(BUILD)/jpe_channel/jpe_channel_slow.clock $(BUILD)/jpe_channel/jpe_channel_fast.clock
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
# $(1) level, $(2) database written, $(3) script, $(4) database read, $(5) target,
# $(6) further scripts that the stage sources.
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
	@scripts/stamp.sh $$@ $(4) $(3) $(6) $(COMMON_$(1))
.PHONY: $(1)-$(5)
$(1)-$(5): $(BUILD)/$(1)/$(2).odb
endef

$(eval $(call SYNTH,jpe_channel))
$(eval $(call STAGE,jpe_channel,2_floorplan,flow/jpe_channel/floorplan.tcl,$(BUILD)/jpe_channel/1_synth.v,floorplan,flow/scripts/outline.tcl))
$(eval $(call STAGE,jpe_channel,3_macros,flow/jpe_channel/macros.tcl,$(BUILD)/jpe_channel/2_floorplan.odb,macros))
$(eval $(call STAGE,jpe_channel,4_pins,flow/jpe_channel/pins.tcl,$(BUILD)/jpe_channel/3_macros.odb,pins))
$(eval $(call STAGE,jpe_channel,5_scan,flow/scripts/scan_replace.tcl,$(BUILD)/jpe_channel/4_pins.odb,scan))
$(eval $(call STAGE,jpe_channel,6_pdn,flow/jpe_channel/pdn.tcl,$(BUILD)/jpe_channel/5_scan.odb,pdn))
$(eval $(call STAGE,jpe_channel,7_global_place,flow/scripts/global_place.tcl,$(BUILD)/jpe_channel/6_pdn.odb,global-place))
$(eval $(call STAGE,jpe_channel,8_stitch,flow/scripts/scan_stitch.tcl,$(BUILD)/jpe_channel/7_global_place.odb,stitch))
$(eval $(call STAGE,jpe_channel,9_place,flow/scripts/detail_place.tcl,$(BUILD)/jpe_channel/8_stitch.odb,place,flow/scripts/tie_share.tcl flow/scripts/spares.tcl flow/scripts/fanout_trees.tcl))
$(eval $(call STAGE,jpe_channel,10_tree,flow/scripts/clock_tree.tcl,$(BUILD)/jpe_channel/9_place.odb,tree))
$(eval $(call STAGE,jpe_channel,10_cts,flow/scripts/clock_repair.tcl,$(BUILD)/jpe_channel/10_tree.odb,cts))

$(eval $(call SYNTH,jpe_top))
$(eval $(call STAGE,jpe_top,2_floorplan,flow/jpe_top/floorplan.tcl,$(BUILD)/jpe_top/1_synth.v,floorplan,flow/scripts/outline.tcl))
$(eval $(call STAGE,jpe_top,3_macros,flow/jpe_top/macros.tcl,$(BUILD)/jpe_top/2_floorplan.odb,macros,flow/scripts/outline.tcl))
$(eval $(call STAGE,jpe_top,4_pins,flow/jpe_top/pins.tcl,$(BUILD)/jpe_top/3_macros.odb,pins,flow/scripts/outline.tcl))
$(eval $(call STAGE,jpe_top,5_scan,flow/scripts/scan_replace.tcl,$(BUILD)/jpe_top/4_pins.odb,scan))
$(eval $(call STAGE,jpe_top,6_pdn,flow/jpe_top/pdn.tcl,$(BUILD)/jpe_top/5_scan.odb,pdn))
$(eval $(call STAGE,jpe_top,7_global_place,flow/jpe_top/global_place.tcl,$(BUILD)/jpe_top/6_pdn.odb,global-place))
$(eval $(call STAGE,jpe_top,8_stitch,flow/scripts/scan_stitch.tcl,$(BUILD)/jpe_top/7_global_place.odb,stitch))
$(eval $(call STAGE,jpe_top,9_place,flow/scripts/detail_place.tcl,$(BUILD)/jpe_top/8_stitch.odb,place,flow/scripts/tie_share.tcl flow/scripts/spares.tcl flow/scripts/fanout_trees.tcl))

# ROUTING AND FINAL VIEWS
# final.odb and final.def are written before extraction. The GDS takes every
# cell from its own GDS, the partitions' from their routed layout.
LEFS_jpe_channel = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
LEFS_jpe_top     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(BUILD)/jpe_channel/jpe_channel.lef
GDS_jpe_channel  = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)
GDS_jpe_top      = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(BUILD)/jpe_channel/final.gds

# $(1) level, $(2) database read (11_route unless given)
define FINAL
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/stamps/final
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): final"
	@JPE_LEVEL=$(1) JPE_BUILD=$(abspath $(BUILD))/$(1) JPE_INPUT=$(or $(2),11_route) \
	  JPE_SLOW_LIBS="$(SLOW_LIBS_$(1))" JPE_FAST_LIBS="$(FAST_LIBS_$(1))" \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/final.tcl > $(BUILD)/$(1)/logs/final.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/final.log; rm -f $$@; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/final.log
$(BUILD)/$(1)/stamps/final: $(BUILD)/$(1)/$(or $(2),11_route).odb FORCE | $(BUILD)
	@scripts/stamp.sh $$@ $$< flow/scripts/final.tcl $(COMMON_$(1))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/scripts/stream.py $(GDS_$(1))
	@echo "$(1): final.gds"
	@/usr/bin/time -f '%e s elapsed, %M KB peak' \
	  klayout -zz -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(abspath $(LEFS_$(1)))" -rd gds_files="$(abspath $(GDS_$(1)))" \
	  -rd def_file=$(abspath $(BUILD))/$(1)/final.def -rd design=$(1) -rd out_file=$(abspath $$@) \
	  -r flow/scripts/stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/gds.log
.PHONY: $(1)-final $(1)-gds
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
endef

$(eval $(call STAGE,jpe_channel,11_route,flow/scripts/route.tcl,$(BUILD)/jpe_channel/10_cts.odb,route))
$(eval $(call FINAL,jpe_channel,12_eco2))
$(eval $(call STAGE,jpe_top,10_tree,flow/jpe_top/clock_tree.tcl,$(BUILD)/jpe_top/9_place.odb,tree))
$(eval $(call STAGE,jpe_top,10_cts,flow/scripts/clock_repair.tcl,$(BUILD)/jpe_top/10_tree.odb,cts))
$(eval $(call STAGE,jpe_top,11_route,flow/jpe_top/route.tcl,$(BUILD)/jpe_top/10_cts.odb,route,flow/scripts/partition_antennas.tcl flow/scripts/long_chains.tcl))
$(eval $(call FINAL,jpe_top,12_eco2))

# TOP FILL
# The kit's own fill macros add metal, top metal and, where no cell lies,
# Activ and GatPoly fill cells in the top cell of the top's GDS, over the
# partitions as well. A second pass then fills the gaps that the kit's
# raster leaves on Metal2 and Metal3. This is the GDS that sign-off and the
# hand-off take.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(BUILD)/jpe_top/kit_filled.gds: $(BUILD)/jpe_top/final.gds flow/scripts/fill.py
	@echo "jpe_top: kit_filled.gds"
	@PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  klayout -n sg13g2 -z -r flow/scripts/fill.py -rd in_file=$(abspath $<) -rd out_file=$(abspath $@) \
	  -rd design=jpe_top $(abspath $<) > $(BUILD)/jpe_top/logs/fill.log 2>&1 \
	  || { tail -n 20 $(BUILD)/jpe_top/logs/fill.log; rm -f $@; exit 1; }
	@tail -n 1 $(BUILD)/jpe_top/logs/fill.log
$(BUILD)/jpe_top/filled.gds: $(BUILD)/jpe_top/kit_filled.gds flow/scripts/fill_gaps.py
	@echo "jpe_top: filled.gds"
	@/usr/bin/time -f '%e s elapsed, %M KB peak' \
	  klayout -b -r flow/scripts/fill_gaps.py -rd in_file=$(abspath $<) -rd out_file=$(abspath $@) \
	  -rd design=jpe_top > $(BUILD)/jpe_top/logs/fill_gaps.log 2>&1 \
	  || { tail -n 20 $(BUILD)/jpe_top/logs/fill_gaps.log; rm -f $@; exit 1; }
	@grep "mm2 of gap fill" $(BUILD)/jpe_top/logs/fill_gaps.log
	@tail -n 1 $(BUILD)/jpe_top/logs/fill_gaps.log
.PHONY: jpe_top-fill
jpe_top-fill: $(BUILD)/jpe_top/filled.gds

# ECO ON THE ROUTED PARTITION
# The routed database is extracted in a session of its own, and the ECO stage
# repairs on those wires and routes the nets that it changed. The repair
# judges the nets that it makes on estimated wires, and the first pass's
# clock leaf buffers came out up to 0.3 ns later on extracted wires, which
# broke hold into their registers; a second pass therefore repairs again on
# the first pass's extracted wires.
# $(1) database read, $(2) database written
define CHANNEL_ECO
$(BUILD)/jpe_channel/$(2).odb: $(BUILD)/jpe_channel/stamps/$(2)
	@mkdir -p $(BUILD)/jpe_channel/logs $(BUILD)/jpe_channel/reports
	@echo "jpe_channel: $(2)"
	@JPE_LEVEL=jpe_channel JPE_BUILD=$(abspath $(BUILD))/jpe_channel JPE_INPUT=$(1) \
	  JPE_SLOW_LIBS="$(SLOW_LIBS_jpe_channel)" JPE_FAST_LIBS="$(FAST_LIBS_jpe_channel)" \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/extract.tcl \
	    > $(BUILD)/jpe_channel/logs/$(2)_extract.log 2>&1 \
	  || { tail -n 20 $(BUILD)/jpe_channel/logs/$(2)_extract.log; exit 1; }
	@JPE_LEVEL=jpe_channel JPE_BUILD=$(abspath $(BUILD))/jpe_channel JPE_INPUT=$(1) JPE_OUTPUT=$(2) \
	  JPE_SLOW_LIBS="$(SLOW_LIBS_jpe_channel)" JPE_FAST_LIBS="$(FAST_LIBS_jpe_channel)" \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/eco.tcl \
	    > $(BUILD)/jpe_channel/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/jpe_channel/logs/$(2).log; rm -f $$@; exit 1; }
	@! grep -E "STA-0366|STA-0471|unconstrained endpoint" $(BUILD)/jpe_channel/logs/$(2).log || { rm -f $$@; exit 1; }
	@tail -n 1 $(BUILD)/jpe_channel/logs/$(2).log
$(BUILD)/jpe_channel/stamps/$(2): $(BUILD)/jpe_channel/$(1).odb FORCE | $(BUILD)
	@scripts/stamp.sh $$@ $$< flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/setup_extracted.tcl flow/scripts/series_limit.tcl $(COMMON_jpe_channel)
endef
$(eval $(call CHANNEL_ECO,11_route,12_eco))
$(eval $(call CHANNEL_ECO,12_eco,12_eco2))
.PHONY: jpe_channel-eco
jpe_channel-eco: $(BUILD)/jpe_channel/12_eco2.odb

# ECO ON THE ROUTED TOP
# As for the partition, with the top's own repair script, in two passes. On
# the trial top of release 1.3 the first pass's hold buffer on one register
# output took its load off the other branch of that net, whose hold path then
# came out 74 ps faster on extracted wires than before and missed by 5 ps at
# the fast corner; the second pass repairs on the first pass's extracted wires.
# $(1) database read, $(2) database written
define TOP_ECO
$(BUILD)/jpe_top/$(2).odb: $(BUILD)/jpe_top/stamps/$(2)
	@mkdir -p $(BUILD)/jpe_top/logs $(BUILD)/jpe_top/reports
	@echo "jpe_top: $(2)"
	@JPE_LEVEL=jpe_top JPE_BUILD=$(abspath $(BUILD))/jpe_top JPE_INPUT=$(1) \
	  JPE_SLOW_LIBS="$(SLOW_LIBS_jpe_top)" JPE_FAST_LIBS="$(FAST_LIBS_jpe_top)" \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/extract.tcl \
	    > $(BUILD)/jpe_top/logs/$(2)_extract.log 2>&1 \
	  || { tail -n 20 $(BUILD)/jpe_top/logs/$(2)_extract.log; exit 1; }
	@JPE_LEVEL=jpe_top JPE_BUILD=$(abspath $(BUILD))/jpe_top JPE_INPUT=$(1) JPE_OUTPUT=$(2) \
	  JPE_SLOW_LIBS="$(SLOW_LIBS_jpe_top)" JPE_FAST_LIBS="$(FAST_LIBS_jpe_top)" JPE_MACRO_LEFS="$(MACRO_LEFS_jpe_top)" \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/jpe_top/eco.tcl \
	    > $(BUILD)/jpe_top/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/jpe_top/logs/$(2).log; rm -f $$@; exit 1; }
	@! grep -E "STA-0366|STA-0471|unconstrained endpoint" $(BUILD)/jpe_top/logs/$(2).log || { rm -f $$@; exit 1; }
	@tail -n 1 $(BUILD)/jpe_top/logs/$(2).log
$(BUILD)/jpe_top/stamps/$(2): $(BUILD)/jpe_top/$(1).odb FORCE | $(BUILD)
	@scripts/stamp.sh $$@ $$< flow/scripts/extract.tcl flow/jpe_top/eco.tcl flow/scripts/setup_extracted.tcl flow/scripts/series_limit.tcl flow/scripts/partition_antennas.tcl $(COMMON_jpe_top)
endef
$(eval $(call TOP_ECO,11_route,12_eco))
$(eval $(call TOP_ECO,12_eco,12_eco2))
.PHONY: jpe_top-eco
jpe_top-eco: $(BUILD)/jpe_top/12_eco2.odb

# PARTITION VIEWS
# Built from the routed partition with its extracted wires. Each corner's
# Liberty is written in a session of its own. With several corners loaded,
# the fast view would get the slow clock-to-output and hide hold misses at
# the top. The LEF's antenna figures come from the kit's cell LEFs.
CELL_LEFS_jpe_channel = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
CELL_LEFS_jpe_top     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BUILD)/jpe_channel/jpe_channel.lef
CHANNEL_EARLY = $(foreach corner,slow typ fast,$(BUILD)/jpe_channel/jpe_channel_$(corner)_early.lib)
$(BUILD)/jpe_channel/jpe_channel.lef: $(BUILD)/jpe_channel/stamps/abstract
	@mkdir -p $(BUILD)/jpe_channel/logs
	@for corner in slow typ fast; do \
	  echo "jpe_channel: abstract $$corner"; \
	  JPE_LEVEL=jpe_channel JPE_BUILD=$(abspath $(BUILD))/jpe_channel JPE_CORNER=$$corner \
	  JPE_SLOW_LIBS="$(SLOW_LIBS_jpe_channel)" JPE_TYP_LIBS="$(TYP_LIBS_jpe_channel)" \
	  JPE_FAST_LIBS="$(FAST_LIBS_jpe_channel)" JPE_CELL_LEFS="$(CELL_LEFS_jpe_channel)" \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/jpe_channel/abstract.tcl \
	    > $(BUILD)/jpe_channel/logs/abstract_$$corner.log 2>&1 \
	  || { tail -n 20 $(BUILD)/jpe_channel/logs/abstract_$$corner.log; exit 1; }; \
	done
$(BUILD)/jpe_channel/jpe_channel_slow.lib $(BUILD)/jpe_channel/jpe_channel_typ.lib \
$(BUILD)/jpe_channel/jpe_channel_fast.lib $(BUILD)/jpe_channel/jpe_channel_slow.clock \
$(BUILD)/jpe_channel/jpe_channel_fast.clock $(CHANNEL_EARLY): $(BUILD)/jpe_channel/jpe_channel.lef
CHANNEL_SPEF = $(foreach corner,slow typ fast,$(BUILD)/jpe_channel/jpe_channel_$(corner).spef)
$(BUILD)/jpe_channel/stamps/abstract: $(BUILD)/jpe_channel/final.odb FORCE | $(BUILD)
	@scripts/stamp.sh $@ $< $(CHANNEL_SPEF) flow/jpe_channel/abstract.tcl flow/scripts/views.tcl $(COMMON_jpe_channel)
.PHONY: jpe_channel-abstract
jpe_channel-abstract: $(BUILD)/jpe_channel/jpe_channel.lef

# TOP VIEWS
# Built as the partition's are, with the channels timed by their own view of
# the same corner. A LEF left by a failed corner is removed, so that the next
# run writes every view again.
TYP_LIBS_jpe_top = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(BUILD)/jpe_channel/jpe_channel_typ.lib
TOP_VIEWS = $(BUILD)/jpe_top/jpe_top.lef $(foreach corner,slow typ fast,$(BUILD)/jpe_top/jpe_top_$(corner).lib \
              $(BUILD)/jpe_top/jpe_top_$(corner)_early.lib)
TOP_SPEF  = $(foreach corner,slow typ fast,$(BUILD)/jpe_top/jpe_top_$(corner).spef)
$(BUILD)/jpe_top/jpe_top.lef: $(BUILD)/jpe_top/stamps/abstract
	@mkdir -p $(BUILD)/jpe_top/logs
	@for corner in slow typ fast; do \
	  echo "jpe_top: abstract $$corner"; \
	  JPE_LEVEL=jpe_top JPE_BUILD=$(abspath $(BUILD))/jpe_top JPE_VIEWS=$(abspath $(BUILD))/jpe_top JPE_CORNER=$$corner \
	  JPE_SLOW_LIBS="$(SLOW_LIBS_jpe_top)" JPE_TYP_LIBS="$(TYP_LIBS_jpe_top)" JPE_FAST_LIBS="$(FAST_LIBS_jpe_top)" \
	  JPE_CELL_LEFS="$(CELL_LEFS_jpe_top)" \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/jpe_top/abstract.tcl \
	    > $(BUILD)/jpe_top/logs/abstract_$$corner.log 2>&1 \
	  || { tail -n 20 $(BUILD)/jpe_top/logs/abstract_$$corner.log; rm -f $@; exit 1; }; \
	done
$(filter %.lib,$(TOP_VIEWS)): $(BUILD)/jpe_top/jpe_top.lef
$(BUILD)/jpe_top/stamps/abstract: $(BUILD)/jpe_top/final.odb $(VIEWS_jpe_top) FORCE | $(BUILD)
	@scripts/stamp.sh $@ $< $(TOP_SPEF) flow/jpe_top/abstract.tcl flow/scripts/views.tcl $(COMMON_jpe_top)
.PHONY: jpe_top-abstract
jpe_top-abstract: $(BUILD)/jpe_top/jpe_top.lef
abstract: jpe_top-abstract

# VIEW CHECKS
# Each level's views against its own layout: the LEF against the database
# and the GDS pins in one session, the late and early Liberty in one session
# per corner. Every session runs, and any failure fails the target at the end.
VIEW_CHECKS = $(CHECKS)/views
HANDOFF_GDS_jpe_top     = $(LAYOUT_jpe_top)/filled.gds
HANDOFF_GDS_jpe_channel = $(LAYOUT_jpe_channel)/final.gds
VIEW_LEVELS = jpe_channel jpe_top
VIEW_RUNS   = layout slow typ fast
VIEW_LEF    = $(LAYOUT_$(1))/$(1).lef
VIEW_LIB    = $(LAYOUT_$(1))/$(1)_$(2).lib
VIEW_EARLY  = $(LAYOUT_$(1))/$(1)_$(2)_early.lib
GDS_PINS    = $(LAYOUT_$(1))/$(1)_gds_pins.txt
VIEW_FILES  = $(foreach level,$(VIEW_LEVELS),$(call VIEW_LEF,$(level)) $(call GDS_PINS,$(level)) \
                $(foreach corner,slow typ fast,$(call VIEW_LIB,$(level),$(corner)) $(call VIEW_EARLY,$(level),$(corner)))) \
              $(foreach corner,slow fast,$(LAYOUT_jpe_channel)/jpe_channel_$(corner).clock)

# $(1) level, $(2) LEF, $(3) run
VIEW_LAYOUT = JPE_LEVEL=$(1) JPE_DB=$(LAYOUT_$(1))/final.odb JPE_VIEW_LEF=$(2) JPE_GDS_PINS=$(call GDS_PINS,$(1)) \
  JPE_RESULT=$(VIEW_CHECKS)/$(3).txt \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl > $(VIEW_CHECKS)/$(3).log 2>&1
# $(1) level, $(2) corner, $(3) late Liberty, $(4) early Liberty, $(5) run
VIEW_TIMING = JPE_LEVEL=$(1) JPE_CORNER=$(2) JPE_LIBS="$(call from_layout,$($(call upper,$(2))_LIBS_$(1)))" \
  JPE_DB=$(LAYOUT_$(1))/final.odb JPE_SPEF=$(LAYOUT_$(1))/$(1)_$(2).spef JPE_VIEW_LIB=$(3) JPE_VIEW_EARLY=$(4) JPE_RESULT=$(VIEW_CHECKS)/$(5).txt \
  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_views.tcl > $(VIEW_CHECKS)/$(5).log 2>&1
upper = $(if $(filter slow,$(1)),SLOW,$(if $(filter typ,$(1)),TYP,FAST))

define GDS_PIN_LIST
$(call GDS_PINS,$(1)): $(HANDOFF_GDS_$(1)) scripts/gds_pins.py
	@mkdir -p $(LAYOUT_$(1))/logs
	@klayout -zz -rd gds_file=$$(abspath $$<) -rd design=$(1) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd out_file=$$(abspath $$@) -r scripts/gds_pins.py > $(LAYOUT_$(1))/logs/gds_pins.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_$(1))/logs/gds_pins.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call GDS_PIN_LIST,$(level))))

.PHONY: check-views check-views-bad
check-views: $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECKS)
	@rm -f $(foreach level,$(VIEW_LEVELS),$(foreach run,$(VIEW_RUNS),$(VIEW_CHECKS)/$(level)_$(run).txt))
	@status=0; \
	$(foreach level,$(VIEW_LEVELS),\
	  $(call VIEW_LAYOUT,$(level),$(call VIEW_LEF,$(level)),$(level)_layout) || status=1; \
	  $(foreach corner,slow typ fast,$(call VIEW_TIMING,$(level),$(corner),$(call VIEW_LIB,$(level),$(corner)),$(call VIEW_EARLY,$(level),$(corner)),$(level)_$(corner)) || status=1;)) \
	for run in $(foreach level,$(VIEW_LEVELS),$(addprefix $(level)_,$(VIEW_RUNS))); do \
	  grep -E "FAIL|LATE|views, " $(VIEW_CHECKS)/$$run.txt 2>/dev/null \
	    || { echo "$$run: no result"; tail -n 5 $(VIEW_CHECKS)/$$run.log; status=1; }; \
	done; \
	exit $$status

# Each case must fail where it was changed. The top's has a moved pin, a
# faster late arc, halved output transitions and a halved input capacitance,
# and must mark a slower arc. The channel's has an early arc and early
# transitions that read late, a signal pin without its related ground, an
# input without its gate area and one without its partial metal area. A pass
# would mean that the check no longer sees that kind of fault.
VIEW_CASES = $(VIEW_CHECKS)/case
check-views-bad: tests/cases/jpe_top_view_faults.tcl tests/cases/jpe_channel_view_faults.tcl $(VIEW_FILES)
	@mkdir -p $(VIEW_CASES)
	@rm -f $(foreach run,top_layout top_slow channel_layout channel_fast,$(VIEW_CHECKS)/case_$(run).txt)
	@JPE_VIEW_LIB=$(call VIEW_LIB,jpe_top,slow) JPE_VIEW_LEF=$(call VIEW_LEF,jpe_top) \
	  JPE_CASE_LIB=$(VIEW_CASES)/jpe_top_slow.lib JPE_CASE_LEF=$(VIEW_CASES)/jpe_top.lef \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/jpe_top_view_faults.tcl > $(VIEW_CASES)/top_faults.log 2>&1 \
	  || { tail -n 20 $(VIEW_CASES)/top_faults.log; exit 1; }
	@tail -n 1 $(VIEW_CASES)/top_faults.log
	@! $(call VIEW_LAYOUT,jpe_top,$(VIEW_CASES)/jpe_top.lef,case_top_layout)
	@grep -E "^pat_in\[40\] .*FAIL" $(VIEW_CHECKS)/case_top_layout.txt
	@! $(call VIEW_TIMING,jpe_top,slow,$(VIEW_CASES)/jpe_top_slow.lib,$(call VIEW_EARLY,jpe_top,slow),case_top_slow)
	@grep -E "^edge_out\[100\] .*late.*LATE" $(VIEW_CHECKS)/case_top_slow.txt
	@grep -E "^edge_out\[101\] .*late.*FAIL" $(VIEW_CHECKS)/case_top_slow.txt
	@grep -E "^edge_out\[102\] .*late.*transition.*FAIL" $(VIEW_CHECKS)/case_top_slow.txt
	@grep -E "^pat_in\[41\] .*late pin capacitance.*FAIL" $(VIEW_CHECKS)/case_top_slow.txt
	@JPE_VIEW_EARLY=$(call VIEW_EARLY,jpe_channel,fast) JPE_VIEW_LEF=$(call VIEW_LEF,jpe_channel) \
	  JPE_CASE_EARLY=$(VIEW_CASES)/jpe_channel_fast_early.lib JPE_CASE_LEF=$(VIEW_CASES)/jpe_channel.lef \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/jpe_channel_view_faults.tcl > $(VIEW_CASES)/channel_faults.log 2>&1 \
	  || { tail -n 20 $(VIEW_CASES)/channel_faults.log; exit 1; }
	@tail -n 1 $(VIEW_CASES)/channel_faults.log
	@! $(call VIEW_LAYOUT,jpe_channel,$(VIEW_CASES)/jpe_channel.lef,case_channel_layout)
	@grep -E "^pat_in\[0\] .*antenna gate area.*FAIL" $(VIEW_CHECKS)/case_channel_layout.txt
	@grep -E "^pat_in\[2\] .*antenna partial metal area.*FAIL" $(VIEW_CHECKS)/case_channel_layout.txt
	@! $(call VIEW_TIMING,jpe_channel,fast,$(call VIEW_LIB,jpe_channel,fast),$(VIEW_CASES)/jpe_channel_fast_early.lib,case_channel_fast)
	@grep -E "^ld_rdata\[0\] .*early.*FAIL" $(VIEW_CHECKS)/case_channel_fast.txt
	@grep -E "^ld_rdata\[1\] .*early.*transition.*FAIL" $(VIEW_CHECKS)/case_channel_fast.txt
	@grep -E "^playing .*related_ground_pin.*FAIL" $(VIEW_CHECKS)/case_channel_fast.txt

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

# Coverage and mutants at both levels, the channel as tested in place.
# Coverage joined at the RTL freeze.
ci-bench:
	signoff run signoff/jpe_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/jpe_top
	signoff run signoff/jpe_channel.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/jpe_channel

ci-layout: jpe_channel-place
	JPE_LEVEL=jpe_channel JPE_CHECK_DB=$(BUILD)/jpe_channel/9_place.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-bad

ci-early: $(BUILD)/jpe_channel/9_place.odb $(BUILD)/jpe_top/1_synth.v
	signoff run signoff/jpe_channel.toml --early $(BUILD)/jpe_channel/9_place.odb
	signoff run signoff/jpe_top.toml --early $(BUILD)/jpe_top/1_synth.v

# HAND-OFF VIEWS
# One folder per level with its GDS, LEF, late and early Liberty and SPEF by
# corner, netlist and SDC by mode.
HANDOFF       ?= $(BUILD)/handoff
HANDOFF_LEVELS = jpe_top jpe_channel

# Mode constraints as read on the routed level, with the port delays resolved
# to their reference registers, so that they need no sign-off helper.
define MODE_SDC
$(LAYOUT_$(1))/$(1)_$(2).sdc: $(LAYOUT_$(1))/final.odb $(LAYOUT_$(1))/$(1)_slow.spef constraints/$(1)/$(2).sdc \
    constraints/$(1)/interface.sdc constraints/clocks.sdc flow/scripts/write_mode_sdc.tcl $(call from_layout,$(VIEWS_$(1)))
	@mkdir -p $(LAYOUT_$(1))/logs
	@JPE_LEVEL=$(1) JPE_MODE=$(2) JPE_BUILD=$(abspath $(LAYOUT_$(1))) JPE_SLOW_LIBS="$(call from_layout,$(SLOW_LIBS_$(1)))" \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/write_mode_sdc.tcl > $(LAYOUT_$(1))/logs/sdc_$(2).log 2>&1 \
	  || { tail -n 20 $(LAYOUT_$(1))/logs/sdc_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(eval $(call MODE_SDC,$(level),$(mode)))))
MODE_SDCS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(LAYOUT_$(level))/$(level)_$(mode).sdc))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_GDS_$(level)) $(call VIEW_LEF,$(level))) $(MODE_SDCS)
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_GDS_$(level)) $(HANDOFF)/$(level)/$(level).gds && \
	  cp $(LAYOUT_$(level))/$(level).lef $(LAYOUT_$(level))/$(level).v \
	    $(foreach corner,slow typ fast,$(LAYOUT_$(level))/$(level)_$(corner).lib $(LAYOUT_$(level))/$(level)_$(corner)_early.lib \
	      $(LAYOUT_$(level))/$(level)_$(corner).spef) \
	    $(foreach mode,$(MODES),$(LAYOUT_$(level))/$(level)_$(mode).sdc) $(HANDOFF)/$(level)/ &&) true
	$(foreach level,$(HANDOFF_LEVELS),$(call SPARE_LIST,$(level),$(HANDOFF)/$(level)/$(level)_spares.csv) &&) true
	ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))

# FULL REBUILD
LAYOUT_TARGETS = jpe_channel-place jpe_channel-cts jpe_channel-route jpe_channel-eco jpe_channel-gds jpe_channel-abstract \
                 jpe_top-place jpe_top-cts jpe_top-route jpe_top-eco jpe_top-gds jpe_top-fill jpe_top-abstract

# Every level is rebuilt from an empty build folder. The channel's sign-off
# run goes alongside the top's layout, and the top's run waits for it. Both
# runs, the checks, the hand-off and the stricter antenna reading always run,
# the last three side by side, and any failure fails the target at the end.
# The runs record their figures in runs/signoff.csv, which a release run then
# compares with, so the release is a run of its own on the same build.
CHANNEL_LAYOUT = $(filter jpe_channel-%,$(LAYOUT_TARGETS))
TOP_LAYOUT     = $(filter jpe_top-%,$(LAYOUT_TARGETS))
signoff:
	@test "$(BUILD)" = build || { echo "make signoff runs with BUILD=build only"; exit 1; }
	rm -rf $(BUILD)/jpe_channel $(BUILD)/jpe_top $(BUILD)/checks $(BUILD)/handoff $(BUILD)/release
	$(MAKE) $(CHANNEL_LAYOUT)
	status=0; \
	signoff run signoff/jpe_channel.toml --record > $(BUILD)/signoff_jpe_channel.log 2>&1 & channel=$$!; \
	$(MAKE) $(TOP_LAYOUT) check-floorplan || status=1; \
	wait $$channel || status=1; \
	cat $(BUILD)/signoff_jpe_channel.log; \
	signoff run signoff/jpe_top.toml --record || status=1; \
	$(MAKE) -k -j3 checks handoff antenna-strict || status=1; \
	exit $$status

# The partition first, because the top's run reads its verdict.
.PHONY: release
release:
	status=0; \
	signoff run signoff/jpe_channel.toml --release --out $(BUILD)/release/jpe_channel || status=1; \
	signoff run signoff/jpe_top.toml --release --out $(BUILD)/release/jpe_top || status=1; \
	exit $$status

# OWN CHECKS
# Scan shift, four-state reset, flat timing and the targets that sign-off does
# not measure. Each reads the newest database in a level's layout folder,
# final.odb or a numbered stage.
CHECKS     ?= $(BUILD)/checks
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS  = $(CHECKS)/cells/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v $(sort $(wildcard tb/models/*.sv))
PRE_TREE    = 2_floorplan 3_macros 4_pins 5_scan 6_pdn 7_global_place 8_stitch 9_place
latest_db   = $(or $(firstword $(shell ls -t $(LAYOUT_$(1))/final.odb $(LAYOUT_$(1))/[0-9]*_*.odb 2>/dev/null)),$(LAYOUT_$(1))/9_place.odb)
tree_built  = $(if $(filter $(PRE_TREE),$(basename $(notdir $(call latest_db,$(1))))),0,1)
routed      = $(and $(filter %/final.odb,$(call latest_db,jpe_channel)),$(filter %/final.odb,$(call latest_db,jpe_top)))

# A metal change that joins a flop to a chain writes the changed layout's own
# chain report, so the chains are read from the layout folder.
chain_report = $(LAYOUT_$(1))/reports/scan_chains.txt

.PHONY: checks checks-bad check-scan check-scan-bad check-xreset check-xreset-bad \
        check-flat-timing check-flat-timing-bad check-targets check-targets-bad check-repeaters check-repeaters-bad
checks: check-scan check-xreset check-flat-timing check-targets check-views check-repeaters
checks-bad: check-scan-bad check-xreset-bad check-flat-timing-bad check-targets-bad check-views-bad check-repeaters-bad antenna-strict-bad

# Icarus rejects the kit models' ifnone conditions on edge-sensitive paths, so
# those lines are dropped. Flop and latch outputs get 100 ps, because a flop
# behind the zero-delay buffers of a clock tree would otherwise take its
# neighbour's new value.
$(CHECKS)/cells/sg13g2_stdcell.v: $(CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e '/^\s*ifnone\s*$$/{N;d}' -e 's/^\(\s*\)buf (Q\(_N\)\?, /\1buf #0.1 (Q\2, /' $< > $@

# $(1) run, $(2) bench module, $(3) sources, $(4) plusargs
define SIMULATE
	@mkdir -p $(CHECKS)/sim
	@iverilog -g2012 -s $(2) -o $(CHECKS)/sim/$(1).vvp $(3) > $(CHECKS)/sim/$(1)_compile.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/sim/$(1)_compile.log; exit 1; }
	@vvp -n $(CHECKS)/sim/$(1).vvp $(4) > $(CHECKS)/sim/$(1).log 2>&1 \
	  || { tail -n 20 $(CHECKS)/sim/$(1).log; exit 1; }
endef

# NETLISTS FROM THE DATABASES
define NETLIST
$(CHECKS)/$(1).v: $(call latest_db,$(1))
	@mkdir -p $(CHECKS)/logs
	@echo "$(1): netlist of $$(notdir $$<)"
	@JPE_CHECK_DB=$$< JPE_NETLIST=$$@ $(OPENROAD) -no_init -no_splash -exit scripts/write_netlist.tcl \
	  > $(CHECKS)/logs/$(1)_netlist.log 2>&1 || { tail -n 20 $(CHECKS)/logs/$(1)_netlist.log; exit 1; }
endef
$(eval $(call NETLIST,jpe_channel))
$(eval $(call NETLIST,jpe_top))

# SCAN SHIFT
SCAN_REPORTS = +channel_chains=$(call chain_report,jpe_channel) \
               +top_chains=$(call chain_report,jpe_top)

# Flops outside the chains, found in the same netlists that the shift runs on
# $(1) channel netlist, $(2) run
SCAN_FLOPS = JPE_LEFS="$(LEFS_jpe_channel)" JPE_CHANNEL_NETLIST=$(1) JPE_TOP_NETLIST=$(CHECKS)/jpe_top.v \
  JPE_RESULT=$(CHECKS)/sim/$(2)_flops.txt \
  $(OPENROAD) -no_init -no_splash -exit scripts/scan_flops.tcl > $(CHECKS)/sim/$(2)_flops.log 2>&1

check-scan: $(CHECKS)/jpe_top.v $(CHECKS)/jpe_channel.v $(SIM_MODELS) scripts/scan_flops.tcl
	$(call SIMULATE,scan,scan_tb,tests/scan/scan_tb.sv $(CHECKS)/jpe_top.v $(CHECKS)/jpe_channel.v $(SIM_MODELS),$(SCAN_REPORTS))
	@$(call SCAN_FLOPS,$(CHECKS)/jpe_channel.v,scan) || { tail -n 20 $(CHECKS)/sim/scan_flops.log; exit 1; }
	@grep -h "^SCAN" $(CHECKS)/sim/scan.log $(CHECKS)/sim/scan_flops.log
	@grep -q "^SCAN PASS" $(CHECKS)/sim/scan.log
	@grep -q "^SCAN flops" $(CHECKS)/sim/scan_flops.log
	@! grep -q "^SCAN FAIL" $(CHECKS)/sim/scan_flops.log

# The case must fail. Its pass would mean that the shift no longer sees a chain
# one flop shorter than its report, or that the flop left out of the chain
# goes uncounted.
check-scan-bad: $(call latest_db,jpe_channel) $(CHECKS)/jpe_top.v $(SIM_MODELS) scripts/scan_flops.tcl
	@mkdir -p $(CHECKS)/logs
	@JPE_CHECK_DB=$< JPE_CHAIN_REPORT=$(call chain_report,jpe_channel) \
	  JPE_NETLIST=$(CHECKS)/jpe_channel_skipped_flop.v \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/scan_skipped_flop.tcl > $(CHECKS)/logs/scan_case.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/logs/scan_case.log; exit 1; }
	@tail -n 1 $(CHECKS)/logs/scan_case.log
	$(call SIMULATE,scan_case,scan_tb,tests/scan/scan_tb.sv $(CHECKS)/jpe_top.v $(CHECKS)/jpe_channel_skipped_flop.v $(SIM_MODELS),$(SCAN_REPORTS))
	@grep "^SCAN FAIL" $(CHECKS)/sim/scan_case.log
	@! grep -q "^SCAN PASS" $(CHECKS)/sim/scan_case.log
	@$(call SCAN_FLOPS,$(CHECKS)/jpe_channel_skipped_flop.v,scan_case) || { tail -n 20 $(CHECKS)/sim/scan_case_flops.log; exit 1; }
	@grep "^SCAN FAIL" $(CHECKS)/sim/scan_case_flops.log

# FOUR-STATE RESET
# The bench runs on the RTL, on both levels' synthesized netlists and on the
# netlists of the latest databases.
XRESET_SOURCES = tests/xreset/xreset_tb.sv $(SIM_MODELS)
check-xreset: $(SYNTH_jpe_top) $(SYNTH_jpe_channel) $(CHECKS)/jpe_top.v $(CHECKS)/jpe_channel.v $(SIM_MODELS)
	$(call SIMULATE,xreset_rtl,xreset_tb,$(XRESET_SOURCES) $(RTL_FILES))
	$(call SIMULATE,xreset_synth,xreset_tb,$(XRESET_SOURCES) $(SYNTH_jpe_top) $(SYNTH_jpe_channel))
	$(call SIMULATE,xreset_layout,xreset_tb,$(XRESET_SOURCES) $(CHECKS)/jpe_top.v $(CHECKS)/jpe_channel.v)
	@status=0; \
	for run in rtl synth layout; do \
	  echo "$$run: $$(grep -v '^XRESET FAIL .*unknown' $(CHECKS)/sim/xreset_$$run.log | grep '^XRESET')"; \
	  grep '^XRESET FAIL .*unknown' $(CHECKS)/sim/xreset_$$run.log | sort -u -t: -k1,1; \
	  grep -q '^XRESET PASS' $(CHECKS)/sim/xreset_$$run.log || status=1; \
	done; \
	exit $$status

# The case must fail on the patched RTL and on its synthesized netlist. Its pass
# would mean that an output register without reset goes unseen. Only the top is
# synthesized again, because the patch touches no channel module.
XRESET_CASE = $(CHECKS)/xreset_case
check-xreset-bad: tests/cases/xreset_mbist_done_no_reset.patch $(SYNTH_jpe_channel) $(SIM_MODELS)
	@rm -rf $(XRESET_CASE)
	@mkdir -p $(XRESET_CASE)
	@cp -r $(RTL_DIR) $(XRESET_CASE)/rtl
	patch -d $(XRESET_CASE) -p1 < $<
	@$(MAKE) --no-print-directory jpe_top-synth BUILD=$(XRESET_CASE) RTL_DIR=$(XRESET_CASE)/rtl
	$(call SIMULATE,xreset_case_rtl,xreset_tb,$(XRESET_SOURCES) $(XRESET_CASE)/rtl/*.sv)
	$(call SIMULATE,xreset_case_synth,xreset_tb,$(XRESET_SOURCES) $(XRESET_CASE)/jpe_top/1_synth.v $(SYNTH_jpe_channel))
	@for run in rtl synth; do \
	  echo "$$run: $$(grep -m 1 '^XRESET FAIL' $(CHECKS)/sim/xreset_case_$$run.log)"; \
	  ! grep -q '^XRESET PASS' $(CHECKS)/sim/xreset_case_$$run.log || exit 1; \
	  grep -q '^XRESET FAIL' $(CHECKS)/sim/xreset_case_$$run.log || exit 1; \
	done

# FLAT TIMING
# Both levels' netlists are timed as one design with the top's sign-off SDC,
# one mode and corner per session. Before routing, the parasitics are
# estimated from the placed databases and the same file serves both corners.
FLAT_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
FLAT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
FLAT_PARASITICS = $(if $(routed),extracted,estimated)
# The rehearsal of a metal change times its changed channel in place of the
# base's (FLAT_DIR_jpe_channel, FLAT_NETLIST_jpe_channel).
FLAT_DIR_jpe_channel     ?= $(LAYOUT_jpe_channel)
FLAT_DIR_jpe_top         ?= $(LAYOUT_jpe_top)
FLAT_NETLIST_jpe_channel ?= $(CHECKS)/jpe_channel.v
flat_spef = $(if $(routed),$(FLAT_DIR_$(1))/$(1)_$(2).spef,$(CHECKS)/$(1)_estimated.spef)
FLAT_SPEFS = $(foreach corner,slow fast,$(call flat_spef,jpe_channel,$(corner)) $(call flat_spef,jpe_top,$(corner)))

define ESTIMATED_SPEF
$(CHECKS)/$(1)_estimated.spef: $(call latest_db,$(1)) $(call from_layout,$(VIEWS_$(1)))
	@mkdir -p $(CHECKS)/logs
	@echo "$(1): parasitics estimated from $$(notdir $$<)"
	@JPE_CHECK_DB=$$< JPE_SPEF=$$@ JPE_SLOW_LIBS="$(call from_layout,$(SLOW_LIBS_$(1)))" \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/estimate_spef.tcl \
	  > $(CHECKS)/logs/$(1)_estimated_spef.log 2>&1 || { tail -n 20 $(CHECKS)/logs/$(1)_estimated_spef.log; exit 1; }
endef
$(eval $(call ESTIMATED_SPEF,jpe_channel))
$(eval $(call ESTIMATED_SPEF,jpe_top))

# The top's ports count from the register that the top's own sign-off takes,
# found in a session that times the partitions through their views. Before
# routing there are no views, and no reference before the tree.
flat_reference = $(if $(routed),$(CHECKS)/flat/reference_$(1)_$(2).txt)
REFERENCE_SESSION = JPE_LIBS="$(FLAT_LIBS_$(2))" JPE_CHANNEL_VIEW=$(FLAT_DIR_jpe_channel)/jpe_channel_$(2).lib \
  JPE_TOP_NETLIST=$(CHECKS)/jpe_top.v JPE_TOP_SPEF=$(call flat_spef,jpe_top,$(2)) JPE_SDC=$(3) \
  JPE_TREE=$(call tree_built,jpe_top) JPE_RESULT=$(CHECKS)/flat/reference_$(1)_$(2).txt \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_reference.tcl > $(CHECKS)/flat/reference_$(1)_$(2).log 2>&1

# $(1) mode, $(2) corner, $(3) SDC, $(4) run
FLAT_SESSION = JPE_MODE=$(1) JPE_CORNER=$(2) JPE_LIBS="$(FLAT_LIBS_$(2))" JPE_SDC=$(3) \
  JPE_CHANNEL_NETLIST=$(FLAT_NETLIST_jpe_channel) JPE_TOP_NETLIST=$(CHECKS)/jpe_top.v \
  JPE_CHANNEL_SPEF=$(call flat_spef,jpe_channel,$(2)) JPE_TOP_SPEF=$(call flat_spef,jpe_top,$(2)) \
  JPE_TREE=$(call tree_built,jpe_top) JPE_PARASITICS=$(FLAT_PARASITICS) JPE_RESULT=$(CHECKS)/flat/$(4).txt \
  JPE_REFERENCE=$(call flat_reference,$(1),$(2)) \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/flat/$(4).log 2>&1

check-flat-timing: $(CHECKS)/jpe_top.v $(FLAT_NETLIST_jpe_channel) $(FLAT_SPEFS) \
    $(if $(routed),$(foreach corner,slow fast,$(FLAT_DIR_jpe_channel)/jpe_channel_$(corner).lib))
	@mkdir -p $(CHECKS)/flat
	@echo "flat timing on $(notdir $(call latest_db,jpe_channel)) and $(notdir $(call latest_db,jpe_top)), $(FLAT_PARASITICS) parasitics"
	@status=0; \
	for mode in $(MODES); do \
	  rm -f $(CHECKS)/flat/$${mode}_slow.txt $(CHECKS)/flat/$${mode}_fast.txt $(CHECKS)/flat/reference_$${mode}_*.txt; \
	  $(foreach corner,slow fast,\
	    $(if $(routed),$(call REFERENCE_SESSION,$${mode},$(corner),constraints/jpe_top/$${mode}.sdc) \
	      || { echo "$$mode $(corner): no port reference"; tail -n 5 $(CHECKS)/flat/reference_$${mode}_$(corner).log; status=1; };) \
	    $(call FLAT_SESSION,$${mode},$(corner),constraints/jpe_top/$${mode}.sdc,$${mode}_$(corner)) || status=1;) \
	  for corner in slow fast; do \
	    cat $(CHECKS)/flat/$${mode}_$$corner.txt 2>/dev/null \
	      || { echo "$$mode $$corner: no result"; tail -n 5 $(CHECKS)/flat/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# The case must fail on setup at the fast corner, where the real period passes.
# Its pass would mean that the SDC's period no longer reaches the timing.
check-flat-timing-bad: tests/cases/jpe_top_short_period.sdc $(CHECKS)/jpe_top.v $(CHECKS)/jpe_channel.v $(FLAT_SPEFS)
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/short_period.txt $(CHECKS)/flat/reference_short_fast.txt
	$(if $(routed),@$(call REFERENCE_SESSION,short,fast,$<))
	@! $(call FLAT_SESSION,short,fast,$<,short_period)
	@cat $(CHECKS)/flat/short_period.txt
	@grep -Eq "setup +-" $(CHECKS)/flat/short_period.txt

# PORT BUDGETS
# The time that the routed top takes outside each partition port group, at
# the slow corner in func mode, against the partition's 55% outside budget.
port-budgets: $(CHECKS)/jpe_top.v $(LAYOUT_jpe_top)/jpe_top.lef $(LAYOUT_jpe_channel)/jpe_channel.lef
	@mkdir -p $(CHECKS)/logs
	@JPE_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  JPE_CHANNEL_LIB=$(LAYOUT_jpe_channel)/jpe_channel_slow.lib JPE_TOP_NETLIST=$(CHECKS)/jpe_top.v \
	  JPE_TOP_SPEF=$(LAYOUT_jpe_top)/jpe_top_slow.spef \
	  sta -no_init -no_splash -exit scripts/port_budgets.tcl > $(CHECKS)/logs/port_budgets.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/logs/port_budgets.log; exit 1; }
	@grep -E "^(top|input|output) " $(CHECKS)/logs/port_budgets.log

# TARGETS BEYOND SIGN-OFF
# The channel's session leaves its counts and clock figures for the top's.
# $(1) level, $(2) chain report, $(3) log, $(4) database (the latest unless given),
# $(5) expected revision (REVISION unless given)
# The latency comes from the bench logs of the top's sign-off run, named
# after its configuration.
SIGNOFF_TOP ?= $(BUILD)/signoff/jpe_top
BENCH_LOGS  ?= $(shell grep -rlsI "FIGURE latency_cycles" $(SIGNOFF_TOP))
FLOORPLAN_DB = $(BUILD)/jpe_channel/2_floorplan.odb
TARGET_SESSION = JPE_LEVEL=$(1) JPE_CHECK_DB=$(or $(4),$(call latest_db,$(1))) JPE_CHAINS=$(2) \
  JPE_SPARES=$(BUILD)/$(1)/reports/spares.txt JPE_REVISION=$(or $(5),$(REVISION)) \
  JPE_FLOORPLAN_DB=$(FLOORPLAN_DB) JPE_FIGURES=$(CHECKS)/jpe_channel_figures.txt \
  JPE_SLOW_LIBS="$(call from_layout,$(SLOW_LIBS_$(1)))" JPE_SPEF="$(if $(routed),$(LAYOUT_$(1))/$(1)_slow.spef)" \
  JPE_BENCH_LOGS="$(BENCH_LOGS)" \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl > $(CHECKS)/logs/$(3).log 2>&1
TARGET_INPUTS = $(call latest_db,jpe_channel) $(call latest_db,jpe_top) $(call on_base,$(FLOORPLAN_DB))

check-targets: $(TARGET_INPUTS)
	@mkdir -p $(CHECKS)/logs
	@rm -f $(CHECKS)/jpe_channel_figures.txt
	@status=0; \
	$(call TARGET_SESSION,jpe_channel,$(call chain_report,jpe_channel),targets_jpe_channel) || status=1; \
	grep -E "^(PASS|FAIL)  |^channel spares used" $(CHECKS)/logs/targets_jpe_channel.log || tail -n 5 $(CHECKS)/logs/targets_jpe_channel.log; \
	$(call TARGET_SESSION,jpe_top,$(call chain_report,jpe_top),targets_jpe_top) || status=1; \
	grep -E "^(PASS|FAIL)  |^strip |^plain |^top: |^top spares used" $(CHECKS)/logs/targets_jpe_top.log || tail -n 5 $(CHECKS)/logs/targets_jpe_top.log; \
	exit $$status

# The top's case must fail on the chain length. Its pass would mean that a
# chain of more than 1,000 flops goes unseen. The channel's case, its latest
# database without the spare cluster nearest the core's centre, must fail on
# the cluster count and on the distance from the cells around the gap to the
# nearest cluster. Its pass would mean that a lost cluster goes unseen. The
# channel's second case uses one spare with an input left open and is judged
# against the other value of revision bit 0, so it must fail on both.
OTHER_REVISION = $(shell echo $$(($(REVISION) ^ 1)))
check-targets-bad: tests/cases/jpe_top_long_chain.txt tests/cases/spare_cluster_removed.tcl tests/cases/spare_used_open.tcl \
    $(TARGET_INPUTS)
	@mkdir -p $(CHECKS)/logs
	@rm -f $(CHECKS)/jpe_channel_figures.txt
	@$(call TARGET_SESSION,jpe_channel,$(call chain_report,jpe_channel),targets_case_channel) || true
	@! $(call TARGET_SESSION,jpe_top,$<,targets_case)
	@grep "^FAIL  top scan chains" $(CHECKS)/logs/targets_case.log
	@JPE_CHECK_DB=$(call latest_db,jpe_channel) JPE_CASE_DB=$(CHECKS)/jpe_channel_spare_cluster_removed.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/spare_cluster_removed.tcl > $(CHECKS)/logs/spare_case.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/logs/spare_case.log; exit 1; }
	@tail -n 1 $(CHECKS)/logs/spare_case.log
	@! $(call TARGET_SESSION,jpe_channel,$(call chain_report,jpe_channel),targets_spare_case,$(CHECKS)/jpe_channel_spare_cluster_removed.odb)
	@grep "^FAIL  channel spare clusters [0-9]" $(CHECKS)/logs/targets_spare_case.log
	@grep "^FAIL  channel worst distance to a spare cluster" $(CHECKS)/logs/targets_spare_case.log
	@JPE_CHECK_DB=$(call latest_db,jpe_channel) JPE_CASE_DB=$(CHECKS)/jpe_channel_spare_used_open.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/spare_used_open.tcl > $(CHECKS)/logs/spare_used_case.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/logs/spare_used_case.log; exit 1; }
	@tail -n 1 $(CHECKS)/logs/spare_used_case.log
	@! $(call TARGET_SESSION,jpe_channel,$(call chain_report,jpe_channel),targets_used_case,$(CHECKS)/jpe_channel_spare_used_open.odb,$(OTHER_REVISION))
	@grep "^FAIL  channel used spares [0-9]* with every input connected: 1 inputs open" $(CHECKS)/logs/targets_used_case.log
	@grep "^FAIL  channel revision $(OTHER_REVISION) bit 0" $(CHECKS)/logs/targets_used_case.log

# REPEATERS IN SERIES
# The 100 worst setup paths of each routed level, slow corner and func mode.
# $(1) level, $(2) log, $(3) test case sourced into the session
REPEATER_SESSION = JPE_LEVEL=$(1) JPE_CHECK_DB=$(call latest_db,$(1)) \
  JPE_SLOW_LIBS="$(call from_layout,$(SLOW_LIBS_$(1)))" JPE_SPEF="$(if $(routed),$(LAYOUT_$(1))/$(1)_slow.spef)" \
  $(if $(3),JPE_CASE=$(3)) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/repeater_series.tcl \
  > $(CHECKS)/logs/$(2).log 2>&1

check-repeaters: $(call latest_db,jpe_channel) $(call latest_db,jpe_top) scripts/repeater_series.tcl
	@mkdir -p $(CHECKS)/logs
	@status=0; \
	$(foreach level,jpe_channel jpe_top,$(call REPEATER_SESSION,$(level),repeaters_$(level)) || status=1; \
	  grep -E "^(PASS|FAIL)  |^worst series" $(CHECKS)/logs/repeaters_$(level).log || tail -n 5 $(CHECKS)/logs/repeaters_$(level).log;) \
	exit $$status

# The case must fail on its own five buffers in front of the channel's worst
# endpoint. Its pass would mean that a series of five goes uncounted.
check-repeaters-bad: tests/cases/repeater_five_buffers.tcl $(call latest_db,jpe_channel) scripts/repeater_series.tcl
	@mkdir -p $(CHECKS)/logs
	@! $(call REPEATER_SESSION,jpe_channel,repeaters_case,$<)
	@grep "^FAIL  jpe_channel repeater series on the 100 worst setup paths" $(CHECKS)/logs/repeaters_case.log
	@grep -E "^over  5 repeaters to .*: (repeater_case_[0-9]+ ){4}repeater_case_[0-9]+$$" $(CHECKS)/logs/repeaters_case.log

clean:
	rm -rf $(BUILD)/jpe_channel $(BUILD)/jpe_top $(BUILD)/checks

FORCE:

# PIN TABLES
# The pin tables of the integration notes are read from both routed layouts.
# The target builds no layout, so it fails while either one is missing.
.PHONY: pin-tables
pin-tables:
	JPE_TOP_DB=$(LAYOUT_jpe_top)/final.odb JPE_CHANNEL_DB=$(LAYOUT_jpe_channel)/final.odb JPE_DOC=doc \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/pin_tables.tcl

# SPARE LISTS
# Every spare and revision cell of both routed layouts, with its kind, place
# and use. Like the pin tables, the lists are read from final.odb, and the
# target fails while either one is missing.
# $(1) level, $(2) list
SPARE_LIST = JPE_CHECK_DB=$(LAYOUT_$(1))/final.odb JPE_SPARE_LIST=$(2) \
  $(OPENROAD) -no_init -no_splash -exit scripts/spare_list.tcl
.PHONY: spare-lists
spare-lists:
	$(call SPARE_LIST,jpe_channel,doc/spares_jpe_channel.csv)
	$(call SPARE_LIST,jpe_top,doc/spares_jpe_top.csv)

# METAL-ONLY CHANGE
# A flow variant of its own beside the base build. The change script
# ECO_CHANGE may only connect and disconnect pins of cells already in the
# level's routed base, build/LEVEL/final.odb. The stage routes the changed
# nets again and keeps every other wire, and its folder
# build/eco/ECO/LEVEL then gets the final database, netlist, extraction, GDS
# and views as the base does. The chip's fill lies in the top's GDS; at the
# top the kit's fill is drawn again on the metal layers only, the base's
# Activ and GatPoly fill is taken over unchanged, and the gap fill follows.
# Integration notes, section Spare cells and the metal revision.
ECO        ?= rehearsal
ECO_LEVEL  ?= jpe_channel
ECO_CHANGE ?= tests/eco/$(ECO)/change.tcl
ECO_DIR     = $(BUILD)/eco/$(ECO)/$(ECO_LEVEL)
ECO_BASE    = $(BUILD)/$(ECO_LEVEL)/final.odb

# A changed top takes the same change's channel: its views for timing and its
# GDS for the stream.
ECO_CHANNEL             = $(BUILD)/eco/$(ECO)/jpe_channel
ECO_VIEWS_jpe_channel   =
ECO_VIEWS_jpe_top       = $(ECO_CHANNEL)/jpe_channel.lef $(ECO_CHANNEL)/final.gds
ECO_SLOW_LIBS_jpe_channel = $(SLOW_LIBS_jpe_channel)
ECO_TYP_LIBS_jpe_channel  = $(TYP_LIBS_jpe_channel)
ECO_FAST_LIBS_jpe_channel = $(FAST_LIBS_jpe_channel)
ECO_CELL_LEFS_jpe_channel = $(CELL_LEFS_jpe_channel)
ECO_LEFS_jpe_channel      = $(LEFS_jpe_channel)
ECO_GDS_jpe_channel       = $(GDS_jpe_channel)
ECO_SLOW_LIBS_jpe_top     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_CHANNEL)/jpe_channel_slow.lib
ECO_TYP_LIBS_jpe_top      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ECO_CHANNEL)/jpe_channel_typ.lib
ECO_FAST_LIBS_jpe_top     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ECO_CHANNEL)/jpe_channel_fast.lib
ECO_CELL_LEFS_jpe_top     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ECO_CHANNEL)/jpe_channel.lef
ECO_LEFS_jpe_top          = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                            $(ECO_CHANNEL)/jpe_channel.lef
ECO_GDS_jpe_top           = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ECO_CHANNEL)/final.gds

ECO_ENV     = JPE_LEVEL=$(ECO_LEVEL) JPE_BUILD=$(abspath $(ECO_DIR)) \
              JPE_SLOW_LIBS="$(ECO_SLOW_LIBS_$(ECO_LEVEL))" JPE_TYP_LIBS="$(ECO_TYP_LIBS_$(ECO_LEVEL))" \
              JPE_FAST_LIBS="$(ECO_FAST_LIBS_$(ECO_LEVEL))" JPE_CELL_LEFS="$(ECO_CELL_LEFS_$(ECO_LEVEL))"

$(ECO_DIR)/13_metal.odb: $(ECO_DIR)/stamps/13_metal
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "$(ECO_LEVEL): 13_metal ($(ECO))"
	@$(ECO_ENV) JPE_BASE=$(abspath $(ECO_BASE)) JPE_CHANGE=$(abspath $(ECO_CHANGE)) \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/metal_eco.tcl \
	    > $(ECO_DIR)/logs/13_metal.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/13_metal.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/13_metal.log
$(ECO_DIR)/stamps/13_metal: $(ECO_BASE) $(ECO_CHANGE) FORCE | $(BUILD)
	@scripts/stamp.sh $@ $(ECO_BASE) $(ECO_CHANGE) flow/scripts/metal_eco.tcl $(COMMON_$(ECO_LEVEL))

$(ECO_DIR)/final.odb: $(ECO_DIR)/13_metal.odb flow/scripts/final.tcl $(filter %.lef,$(ECO_VIEWS_$(ECO_LEVEL)))
	@echo "$(ECO_LEVEL): final ($(ECO))"
	@$(ECO_ENV) JPE_INPUT=13_metal /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/final.tcl \
	    > $(ECO_DIR)/logs/final.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/final.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/final.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/scripts/stream.py $(ECO_GDS_$(ECO_LEVEL))
	@echo "$(ECO_LEVEL): final.gds ($(ECO))"
	@/usr/bin/time -f '%e s elapsed, %M KB peak' \
	  klayout -zz -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(abspath $(ECO_LEFS_$(ECO_LEVEL)))" -rd gds_files="$(abspath $(ECO_GDS_$(ECO_LEVEL)))" \
	  -rd def_file=$(abspath $(ECO_DIR))/final.def -rd design=$(ECO_LEVEL) -rd out_file=$(abspath $@) \
	  -r flow/scripts/stream.py > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/gds.log

# Views, one corner a session, as for the base
$(ECO_DIR)/$(ECO_LEVEL).lef: $(ECO_DIR)/final.odb flow/$(ECO_LEVEL)/abstract.tcl flow/scripts/views.tcl \
    $(ECO_VIEWS_$(ECO_LEVEL))
	@for corner in slow typ fast; do \
	  echo "$(ECO_LEVEL): abstract $$corner ($(ECO))"; \
	  $(ECO_ENV) JPE_VIEWS=$(abspath $(ECO_DIR)) JPE_CORNER=$$corner \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/$(ECO_LEVEL)/abstract.tcl \
	    > $(ECO_DIR)/logs/abstract_$$corner.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/abstract_$$corner.log; rm -f $@; exit 1; }; \
	done

# Top fill: metal only, with the base's front-end fill. The metal fill does
# not wait for the base's fill, so that both can run side by side.
$(ECO_DIR)/metal_filled.gds: $(ECO_DIR)/final.gds flow/scripts/fill.py
	@echo "jpe_top: metal_filled.gds ($(ECO), metal only)"
	@PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) /usr/bin/time -f '%e s elapsed, %M KB peak' \
	  klayout -n sg13g2 -z -r flow/scripts/fill.py -rd in_file=$(abspath $<) -rd out_file=$(abspath $@) \
	  -rd design=jpe_top -rd no_activ=1 $(abspath $<) > $(ECO_DIR)/logs/fill.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/fill.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/fill.log
$(ECO_DIR)/kit_filled.gds: $(ECO_DIR)/metal_filled.gds $(BUILD)/jpe_top/kit_filled.gds flow/scripts/base_fill.py
	@klayout -b -r flow/scripts/base_fill.py -rd in_file=$(abspath $<) -rd base_file=$(abspath $(BUILD))/jpe_top/kit_filled.gds \
	  -rd out_file=$(abspath $@) -rd design=jpe_top > $(ECO_DIR)/logs/base_fill.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/base_fill.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/base_fill.log
$(ECO_DIR)/filled.gds: $(ECO_DIR)/kit_filled.gds flow/scripts/fill_gaps.py
	@klayout -b -r flow/scripts/fill_gaps.py -rd in_file=$(abspath $<) -rd out_file=$(abspath $@) \
	  -rd design=jpe_top > $(ECO_DIR)/logs/fill_gaps.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/fill_gaps.log; rm -f $@; exit 1; }
	@grep "mm2 of gap fill" $(ECO_DIR)/logs/fill_gaps.log

# Wire added and removed per layer, and the nets whose wires changed, from
# the base's and the changed DEF
$(ECO_DIR)/reports/wire_change.txt: $(ECO_DIR)/final.odb scripts/wire_change.py
	@python3 scripts/wire_change.py $(BUILD)/$(ECO_LEVEL)/final.def $(ECO_DIR)/final.def \
	  $(ECO_DIR)/reports/changed_nets.txt > $@ || { cat $@; rm -f $@; exit 1; }
	@cat $@

.PHONY: metal-eco
metal-eco: $(ECO_DIR)/final.gds $(ECO_DIR)/$(ECO_LEVEL).lef $(ECO_DIR)/reports/wire_change.txt \
           $(if $(filter jpe_top,$(ECO_LEVEL)),$(ECO_DIR)/filled.gds)

# REHEARSAL OF A METAL-ONLY CHANGE
# Not released. The scratch RTL variant is the RTL with
# tests/eco/rehearsal/rtl.patch, synthesized as the channel is; the change
# script tests/eco/rehearsal/change.tcl runs on the routed base. Sign-off
# judges the changed channel with signoff/jpe_channel_rehearsal.toml on the
# frozen, equiv and rtl checks and the layout, decks and timing groups, and
# flat timing takes the changed channel under the base's top. The bench is
# not run, because the locked bench expects revision 0. The configuration
# names build/, so the target runs with the default BUILD.
REHEARSAL = $(BUILD)/eco/rehearsal
.PHONY: rehearsal rehearsal-rtl
rehearsal-rtl: tests/eco/rehearsal/rtl.patch designs/jpe_channel.json
	rm -rf $(REHEARSAL)/rtl
	mkdir -p $(REHEARSAL)
	cp -r $(RTL_DIR) $(REHEARSAL)/rtl
	patch -d $(REHEARSAL) -p1 < tests/eco/rehearsal/rtl.patch
	sed 's|"rtl/|"$(REHEARSAL)/rtl/|' designs/jpe_channel.json > $(REHEARSAL)/jpe_channel.json
	$(MAKE) --no-print-directory jpe_channel-synth BUILD=$(REHEARSAL)/synth RTL_DIR=$(REHEARSAL)/rtl

rehearsal: rehearsal-rtl
	@test "$(BUILD)" = build || { echo "make rehearsal runs with BUILD=build only"; exit 1; }
	/usr/bin/time -f '%e s elapsed for the metal change stage' $(MAKE) --no-print-directory metal-eco ECO=rehearsal ECO_LEVEL=jpe_channel
	status=0; \
	signoff run signoff/jpe_channel_rehearsal.toml --only frozen,layout,decks,timing,equiv,rtl \
	  --out $(REHEARSAL)/signoff || status=1; \
	$(MAKE) --no-print-directory check-flat-timing CHECKS=$(REHEARSAL)/checks \
	  FLAT_DIR_jpe_channel=$(REHEARSAL)/jpe_channel FLAT_NETLIST_jpe_channel=$(REHEARSAL)/jpe_channel/jpe_channel.v \
	  || status=1; \
	exit $$status

# RELEASE 1.4
# Release 1.4 is metal revision 1 of release 1.3's base. Its RTL and bench
# patches, change scripts and sign-off configurations are in commit 545119e,
# where make signoff builds the base and the revision and signs off the
# revision. Base 2 takes its function into the RTL, so they are not kept here.

# STRICTER ANTENNA READING
# Outside sign-off: the kit's antenna deck in a run-time copy that counts a
# driver only where its diffusion is joined at the layer read, on the top's
# unfilled GDS. Every gate over a ratio of 200 is listed, and a gate over 220
# (the most that may stand) fails the target.
STRICT_GDS ?= $(BUILD)/jpe_top/final.gds
STRICT_DIR ?= $(CHECKS)/antenna
KIT_DRC     = $(KIT_KLAYOUT)/tech/drc/rule_decks
.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(STRICT_GDS) scripts/antenna_strict.py
	@mkdir -p $(STRICT_DIR)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $(KIT_DRC)/antenna.drc > $(STRICT_DIR)/strict.drc
	@grep -q '"d" => diode' $(STRICT_DIR)/strict.drc || { echo "the kit's antenna deck no longer takes the stricter edit"; exit 1; }
	@echo "stricter antenna reading of $(STRICT_GDS)"
	@/usr/bin/time -f '%e s elapsed, %M KB peak' klayout -b -r $(STRICT_DIR)/strict.drc -rd input=$(abspath $(STRICT_GDS)) \
	  -rd topcell=jpe_top -rd report=$(abspath $(STRICT_DIR))/strict.lyrdb > $(STRICT_DIR)/strict.log 2>&1 \
	  || { tail -n 20 $(STRICT_DIR)/strict.log; exit 1; }
	@tail -n 1 $(STRICT_DIR)/strict.log
	@python3 scripts/antenna_strict.py $(STRICT_DIR)/strict.lyrdb 200 220

# The case must fail on its first gate, which reads 401.5 on a long Metal2 and
# Metal3 run, and list its second, which reads 209.2. A pass, or a failure
# without that gate, would mean that the reading no longer sees a gate over 220.
ANTENNA_BAD = $(CHECKS)/antenna_bad
antenna-strict-bad: tests/cases/antenna_long_wire.py scripts/antenna_strict.py
	@mkdir -p $(ANTENNA_BAD)
	klayout -b -r $< -rd out_file=$(abspath $(ANTENNA_BAD))/antenna_long_wire.gds
	! $(MAKE) --no-print-directory antenna-strict STRICT_GDS=$(ANTENNA_BAD)/antenna_long_wire.gds \
	  STRICT_DIR=$(ANTENNA_BAD) > $(ANTENNA_BAD)/strict.txt 2>&1 || { cat $(ANTENNA_BAD)/strict.txt; exit 1; }
	@cat $(ANTENNA_BAD)/strict.txt
	@grep -E "^ +401\.5  jpe_top  .*m3 246\.2" $(ANTENNA_BAD)/strict.txt
	@grep -E "^ +209\.2  jpe_top  " $(ANTENNA_BAD)/strict.txt
	@grep -F "ANTENNA FAIL: 2 gates over 200, 1 over 220" $(ANTENNA_BAD)/strict.txt

# RECORDS OF A RELEASE BUILD
# The layout and spare pictures of both levels and the three worst setup
# (slow) and hold (fast) paths of the record runs, in func mode, written into
# runs/release/.
RECORDS = runs/release
.PHONY: records
records:
	@mkdir -p $(RECORDS)
	cp $(BUILD)/jpe_channel/reports/layout.png runs/jpe_channel_routed.png
	cp $(BUILD)/jpe_top/reports/layout.png runs/jpe_top_routed.png
	python3 scripts/spare_picture.py $(BUILD)/jpe_channel/final.def runs/jpe_channel_spares.png 1.0 \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
	python3 scripts/spare_picture.py $(BUILD)/jpe_top/final.def runs/jpe_top_spares.png 2.0 \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BUILD)/jpe_channel/jpe_channel.lef
	for level in jpe_channel jpe_top; do \
	  for check in setup:slow_1p08V_125C:slow hold:fast_1p32V_m40C:fast; do \
	    report=$(BUILD)/signoff/$${level}/timing/func/$$(echo $$check | cut -d: -f2)/$${check%%:*}.rpt; \
	    out=$(RECORDS)/$${level}_$${check%%:*}_$${check##*:}.txt; \
	    { echo "# generated by scripts/path_excerpt.py (make records) from $$report"; \
	      python3 scripts/path_excerpt.py $$report 3; } > $$out || exit 1; \
	  done; \
	done
