# ==========================================================================
# top.mk : synthesis and layout rules of pst_top
# ==========================================================================

# TOP_CONFIG names the configuration that is built: pst_top, release 1.0
# with ten SRAMs, or pst_top_split, the derivative whose window-store banks
# are two fakeram_256x64 halves each (the RTL's define PST_SPLIT_BANKS). Each
# has its own build folder, design description, sign-off configuration and
# layout settings (flow/top/CONFIG.config.tcl). The tile is shared.
TOP_CONFIG  ?= pst_top
TOP_CONFIGS := pst_top pst_top_split pst_top_split_1500 pst_top_split_eco
ifeq ($(filter $(TOP_CONFIG),$(TOP_CONFIGS)),)
$(error TOP_CONFIG is $(TOP_CONFIG), not one of $(TOP_CONFIGS))
endif
TOP_DEFINES := $(if $(filter pst_top_split%,$(TOP_CONFIG)),PST_SPLIT_BANKS)
TOP_BUILD   := build/$(TOP_CONFIG)

# pst_top_split_1500 is the derivative's speed grade at 1.5 GHz: its own
# constraints, and the grade's tile.
TOP_GRADE   := $(filter %_1500,$(TOP_CONFIG))
TOP_SDC     := constraints/$(if $(TOP_GRADE),$(TOP_CONFIG),pst_top).sdc
TILE_BUILD  := build/$(if $(TOP_GRADE),pst_tile_1500,pst_tile)
export TOP_CONFIG
TOP_KIT     := $(FLOW_HOME)/platforms/asap7

TOP_RTL     := rtl/pst_clock_gate.sv rtl/pst_sram_256x128.sv rtl/pst_sram_256x64.sv \
               rtl/pst_window_store.sv rtl/pst_config.sv rtl/pst_stream_buffer.sv rtl/pst_ingress.sv rtl/pst_feeder.sv \
               rtl/pst_broadcast.sv rtl/pst_reduce.sv rtl/pst_decide.sv rtl/pst_egress.sv \
               rtl/pst_top.sv
TOP_SRAMS   := $(TOP_KIT)/lib/NLDM/fakeram_256x128.lib $(TOP_KIT)/lib/NLDM/fakeram_256x64.lib
TOP_TILE    := $(TILE_BUILD)/pst_tile.lef $(TILE_BUILD)/pst_tile_SS.lib $(TILE_BUILD)/pst_tile_FF.lib \
               $(TILE_BUILD)/pst_tile_TT.lib
# pst_top_split_eco is the derivative with its SRAM clocks gated, a
# functional ECO on the derivative's routed database (flow/eco.mk). It builds
# a patched copy of the RTL in its own folder.
TOP_ECO     := $(filter %_eco,$(TOP_CONFIG))
ifneq ($(TOP_ECO),)
TOP_RTL     := $(patsubst rtl/%,$(TOP_BUILD)/rtl/%,$(TOP_RTL))
endif

TOP_SCRIPTS := flow/top/setup.tcl flow/top/settings.tcl flow/top/$(TOP_CONFIG).config.tcl flow/top/snap.tcl flow/top/clock_balance.tcl flow/top/tile_clock.tcl \
               flow/top/reset_path.tcl $(TOP_SDC) tools/tools.mk

# ==========================================================================
# Synthesis
# ==========================================================================

# The tile is a black box, bound to its slow Liberty view. Macros' views go
# last, because the first Liberty file sets the time unit.
$(TOP_BUILD)/synth.sum: $(TOP_RTL) $(TOP_SRAMS) $(TILE_BUILD)/pst_tile_SS.lib $(TOP_SDC) \
    tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_DEFINES))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	SYNTH_TOP=pst_top SYNTH_FILES="$(TOP_RTL)" SYNTH_PARAMS="" SYNTH_DEFINES="$(TOP_DEFINES)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_NETLIST=$@ SYNTH_LIBS="$(call liberty,RVT LVT) $(TOP_SRAMS) $(TILE_BUILD)/pst_tile_SS.lib" \
	SIGNOFF_MODE=func THREADS=$(SYNTH_THREADS) \
	$(SYNTH) 2>&1 | tee $(TOP_BUILD)/synth.log

# ==========================================================================
# Layout
# ==========================================================================

# top_stage STAGE, PREVIOUS_OUTPUT
define top_stage
$(TOP_BUILD)/$(1).sum: $(2) flow/top/$(1).tcl $(TOP_SCRIPTS) $(TOP_TILE) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))

$(TOP_BUILD)/$(1).$(PNR_DB_EXT): $(TOP_BUILD)/$(1).sum
	TOP_BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) NETLIST=$(TOP_BUILD)/synth.v \
	SDC_FILE=$(TOP_SDC) THREADS=$(PNR_THREADS) \
	$(PNR) flow/top/$(1).tcl 2>&1 | tee $(TOP_BUILD)/$(1).log
endef

ifeq ($(TOP_ECO),)
$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v))
$(eval $(call top_stage,place,$(TOP_BUILD)/floorplan.$(PNR_DB_EXT)))
$(eval $(call top_stage,cts,$(TOP_BUILD)/place.$(PNR_DB_EXT)))
$(eval $(call top_stage,route_global,$(TOP_BUILD)/cts.$(PNR_DB_EXT)))
$(eval $(call top_stage,route_detail,$(TOP_BUILD)/route_global.$(PNR_DB_EXT)))
$(eval $(call top_stage,eco,$(TOP_BUILD)/route_detail.$(PNR_DB_EXT)))
$(eval $(call top_stage,final,$(TOP_BUILD)/eco.$(PNR_DB_EXT)))
else
include flow/eco.mk
endif

# Each stage writes a DEF beside its database for the other tools, so what
# is made from a DEF depends on the database. A rule from DEF to database
# without a recipe left the GDS of the run before.

# Pictures, drawn without a display
$(TOP_BUILD)/floorplan.png $(TOP_BUILD)/place.png $(TOP_BUILD)/final.png: $(TOP_BUILD)/%.png: $(TOP_BUILD)/%.$(PNR_DB_EXT) flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen TILE_BUILD=$(TILE_BUILD) IMAGE_DEF=$(TOP_BUILD)/$*.def IMAGE_PNG=$@ \
	openroad -no_init -no_splash -exit flow/top/image.tcl

# The GDS takes the tiles' and the SRAMs' layouts in place of their abstracts.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.$(PNR_DB_EXT) flow/top/gds.py $(TILE_BUILD)/final.gds
	$(PYTHON_EXE) flow/top/gds.py $(TOP_BUILD)/final.def $(TILE_BUILD)/final.gds $@

# Hand-off views, one session a corner. Every view is a target of the one
# rule, so that none is taken from an older database.
TOP_VIEWS      := $(TOP_BUILD)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/pst_top.lef $(TOP_VIEWS)/pst_top.v $(TOP_VIEWS)/pst_top.spef \
                  $(TOP_VIEWS)/pst_top_SS.lib $(TOP_VIEWS)/pst_top_TT.lib $(TOP_VIEWS)/pst_top_FF.lib

$(TOP_VIEWS)/views.sum: $(TOP_BUILD)/final.$(PNR_DB_EXT) flow/top/views.tcl $(TOP_SCRIPTS) $(TOP_TILE) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))

$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/views.sum
	for corner in SS TT FF; do \
	  TOP_BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) SDC_FILE=$(TOP_SDC) VIEW_CORNER=$$corner \
	  VIEW_DIR=$(TOP_VIEWS) THREADS=$(PNR_THREADS) \
	  $(PNR) flow/top/views.tcl 2>&1 | tee $(TOP_VIEWS)/views_$$corner.log || exit 1; \
	done

# Hand-off constraints from the routed database, and their check. The
# generator reads the tile's views, as every stage of the top does.
TOP_SDCS   := $(HANDOFF_CASES:%=$(TOP_VIEWS)/pst_top_%.sdc)
TOP_CHECKS := $(HANDOFF_CASES:%=$(TOP_VIEWS)/pst_top_%.check)

$(TOP_SDCS): $(TOP_VIEWS)/pst_top_%.sdc: $(TOP_BUILD)/final.$(PNR_DB_EXT) flow/handoff_sdc.tcl $(TOP_SCRIPTS) $(TOP_TILE)
	mkdir -p $(TOP_VIEWS)
	HANDOFF_LEVEL=pst_top HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) HANDOFF_SDC=$@ \
	TOP_BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) SDC_FILE=$(TOP_SDC) THREADS=$(PNR_THREADS) \
	$(PNR) flow/handoff_sdc.tcl > $(TOP_VIEWS)/handoff_sdc_$*.log 2>&1 || { tail $(TOP_VIEWS)/handoff_sdc_$*.log; exit 1; }
	grep -E "^(working|mean|tree)" $(TOP_VIEWS)/handoff_sdc_$*.log

$(TOP_CHECKS): $(TOP_VIEWS)/pst_top_%.check: $(TOP_VIEWS)/pst_top_%.sdc $(TOP_VIEW_FILES) $(TOP_TILE) flow/handoff_check.tcl \
    $(TOP_SDC)
	$(call handoff_check,pst_top,$*,$(TOP_VIEWS)/pst_top.v,$(TOP_VIEWS)/pst_top.spef,$(TOP_SRAMS) $(TILE_BUILD)/pst_tile_$(call corner_of,$*).lib,$(TOP_SDC))

# Clock skew between neighbouring tiles, one session a corner
top-check-tile-skew: $(TOP_BUILD)/final.$(PNR_DB_EXT)
	mkdir -p $(TOP_BUILD)/checks
	status=0; for corner in SS TT FF; do \
	  TOP_BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) SDC_FILE=$(TOP_SDC) SKEW_CORNER=$$corner \
	  THREADS=$(PNR_THREADS) $(PNR) flow/top/tile_skew.tcl > $(TOP_BUILD)/checks/tile_skew_$$corner.log 2>&1 || status=1; \
	  grep -E "^(ok|FAIL) |^worst|Error" $(TOP_BUILD)/checks/tile_skew_$$corner.log; \
	done; exit $$status

# Timing of one stage in one mode: make top-report TOP_STAGE=place MODE=func
TOP_STAGE ?= place
top-report: $(TOP_BUILD)/$(TOP_STAGE).$(PNR_DB_EXT)
	TOP_BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) SDC_FILE=$(TOP_SDC) \
	REPORT_STAGE=$(TOP_STAGE) SIGNOFF_MODE=$(MODE) THREADS=$(PNR_THREADS) \
	$(PNR) flow/top/report.tcl 2>&1 | tee $(TOP_BUILD)/report_$(TOP_STAGE)_$(MODE).log

# ==========================================================================
# Pin-access trial
# ==========================================================================

# One turned window-store SRAM with a register on every pin, routed, and an
# upright one as the control.
$(TOP_BUILD)/pin_access/summary.txt: flow/top/pin_access.tcl flow/top/snap.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(TOP_KIT) TRIAL_DIR=$(dir $@) TRIAL_ORIENT=R90 THREADS=$(PNR_THREADS) \
	$(PNR) flow/top/pin_access.tcl 2>&1 | tee $(dir $@)run.log

$(TOP_BUILD)/pin_access_control/summary.txt: flow/top/pin_access.tcl flow/top/snap.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(TOP_KIT) TRIAL_DIR=$(dir $@) TRIAL_ORIENT=R0 THREADS=$(PNR_THREADS) \
	$(PNR) flow/top/pin_access.tcl 2>&1 | tee $(dir $@)run.log

# The turned macro again, with an M4 stub from each pin out of the macro
# (flow/top/pin_access.tcl tells the kinds of stub).
$(TOP_BUILD)/pin_access_stub_%/summary.txt: flow/top/pin_access.tcl flow/top/snap.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(TOP_KIT) TRIAL_DIR=$(dir $@) TRIAL_ORIENT=R90 TRIAL_STUB=$* THREADS=$(PNR_THREADS) \
	$(PNR) flow/top/pin_access.tcl 2>&1 | tee $(dir $@)run.log

# One window-store bank split into two upright 256 x 64 halves around a pin
# channel
$(TOP_BUILD)/pin_access_split/summary.txt: flow/top/pin_access_split.tcl flow/top/snap.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(TOP_KIT) TRIAL_DIR=$(dir $@) THREADS=$(PNR_THREADS) \
	$(PNR) flow/top/pin_access_split.tcl 2>&1 | tee $(dir $@)run.log

top-pin-access-split: $(TOP_BUILD)/pin_access_split/summary.txt
top-pin-access-stub: $(TOP_BUILD)/pin_access_stub_narrow/summary.txt $(TOP_BUILD)/pin_access_stub_narrow_via/summary.txt \
    $(TOP_BUILD)/pin_access_stub_wide/summary.txt

# ==========================================================================
# Targets
# ==========================================================================

top-pin-access: $(TOP_BUILD)/pin_access/summary.txt $(TOP_BUILD)/pin_access_control/summary.txt
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.$(PNR_DB_EXT) $(TOP_BUILD)/floorplan.png
top-place: $(TOP_BUILD)/place.$(PNR_DB_EXT) $(TOP_BUILD)/place.png
top-route: $(TOP_BUILD)/route_detail.$(PNR_DB_EXT)
top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png
top-views: $(TOP_VIEW_FILES)
top-sdc: $(TOP_CHECKS)

top-clean:
	rm -rf $(TOP_BUILD)

.PHONY: top-pin-access top-pin-access-stub top-pin-access-split top-synth top-floorplan top-place top-route top top-views top-sdc top-report top-check-tile-skew top-clean
