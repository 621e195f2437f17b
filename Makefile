# ==========================================================================
# Makefile : synthesis, layout and views of LEYTE-PST
# ==========================================================================

include tools/tools.mk
include tools/simulate.mk

.DEFAULT_GOAL := all
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
BUILD         := build
ASAP7         := $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 8
PYTHON_EXE    ?= python3

# ==========================================================================
# Rule framework
# ==========================================================================

# A stage reruns when the content of its inputs changes, not their dates:
# each stage has a .sum file that is rewritten only when the checksums of its
# inputs (and of the words given as settings) differ from the last run.
FORCE:
.PHONY: FORCE

# stamp SUM_FILE, INPUT_FILES, SETTINGS_WORDS
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "settings $(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Kit views of the slow corner, in the flavours that synthesis may use.
liberty = $(foreach vt,$(1),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz, \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)))

# synthesis_rules CONFIG, RTL_FILES, PARAMETERS: the tile (module pst_tile)
# in build/CONFIG, constrained by constraints/CONFIG.sdc
define synthesis_rules
$(BUILD)/$(1)/synth.sum: $(2) constraints/$(1).sdc tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(3))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	SYNTH_TOP=pst_tile SYNTH_FILES="$(2)" SYNTH_PARAMS="$(3)" SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_NETLIST=$$@ SYNTH_LIBS="$(call liberty,RVT LVT)" SIGNOFF_MODE=func THREADS=$(SYNTH_THREADS) \
	$(SYNTH) 2>&1 | tee $(BUILD)/$(1)/synth.log
endef

# layout_stage CONFIG, STAGE, PREVIOUS_OUTPUT: settings from
# flow/CONFIG.settings.tcl
define layout_stage
$(BUILD)/$(1)/$(2).sum: $(3) flow/$(2).tcl flow/setup.tcl flow/$(1).settings.tcl constraints/$(1).sdc tools/tools.mk $(PNR_HOOKS) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	DESIGN=pst_tile $(if $(filter-out pst_tile,$(1)),CONFIG=$(1) )BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=constraints/$(1).sdc \
	THREADS=$(PNR_THREADS) $(PNR) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2).log
endef

# layout_chain CONFIG, STAGES: each stage reads the database of the one before.
define layout_chain
$(eval previous := $(BUILD)/$(1)/synth.v)
$(foreach stage,$(2),$(eval $(call layout_stage,$(1),$(stage),$(previous)))$(eval previous := $(BUILD)/$(1)/$(stage).odb))
endef

# picture DEF, PNG: drawn by OpenROAD without a display
picture = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) openroad -no_init -no_splash -exit flow/image.tcl

# stream DEF, DESIGN, GDS: the DEF merged with the cells' layouts
stream = $(PYTHON_EXE) flow/gds.py $(1) $(2) $(3)

# Hand-off constraints: one SDC a mode and corner, since the port delays
# hold the clock insertion delay of that corner.
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := SS TT FF
HANDOFF_CASES     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TOLERANCE ?= 5
mode_of            = $(word 1,$(subst _, ,$(1)))
corner_of          = $(word 2,$(subst _, ,$(1)))

# handoff_check LEVEL, CASE, NETLIST, SPEF, MACRO_LIBS, WORKING_SDC: the SDC
# read alone in OpenSTA, against the working SDC read in OpenSTA in a session
# of its own. The log takes the target's name only if the check passes.
define handoff_check
	rm -f $@
	CHECK_LEVEL=$(1) CHECK_CORNER=$(call corner_of,$(2)) CHECK_SDC=$< CHECK_FIGURES=$(<:.sdc=.figures) \
	CHECK_NETLIST=$(3) CHECK_SPEF=$(4) CHECK_MACRO_LIBS="$(5)" CHECK_WORKING_SDC=$(6) \
	CHECK_WRITE_REFERENCE=$(<:.sdc=.reference) THREADS=$(PNR_THREADS) \
	$(STA) -no_init -no_splash -exit flow/handoff_check.tcl > $(<:.sdc=.reference).log 2>&1 || \
	{ tail $(<:.sdc=.reference).log; exit 1; }
	CHECK_LEVEL=$(1) CHECK_CORNER=$(call corner_of,$(2)) CHECK_SDC=$< CHECK_FIGURES=$(<:.sdc=.figures) \
	CHECK_NETLIST=$(3) CHECK_SPEF=$(4) CHECK_MACRO_LIBS="$(5)" CHECK_REFERENCE=$(<:.sdc=.reference) \
	CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) THREADS=$(PNR_THREADS) \
	$(STA) -no_init -no_splash -exit flow/handoff_check.tcl > $@.log 2>&1; \
	status=$$?; grep -E "^(ok|FAIL|note) |^hand-off" $@.log; \
	if [ $$status -eq 0 ]; then mv $@.log $@; fi; exit $$status
endef

# ==========================================================================
# Top level
# ==========================================================================

# The top's own rules use the framework above.
-include flow/top.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/scan.mk

# ==========================================================================
# Tile
# ==========================================================================

TILE_RTL    := rtl/pst_clock_gate.sv rtl/pst_cell.sv rtl/pst_tile_reduce.sv rtl/pst_tile.sv
TILE_PARAMS ?=
TILE_STAGES := floorplan taps grid scan_swap place_global scan_stitch repair place_detail \
               clock_tree route_global route_detail fill final

# TILE_CONFIG names the tile that the tile targets build: pst_tile, the
# released tile at 1.35 GHz, or pst_tile_1500, the speed grade at 1.5 GHz.
# Both are the module pst_tile from the same RTL, each with its own build
# folder, constraints and layout settings. The rules of both always exist,
# since each top reads its own tile.
TILE_CONFIGS := pst_tile pst_tile_1500
TILE_CONFIG  ?= pst_tile
ifeq ($(filter $(TILE_CONFIG),$(TILE_CONFIGS)),)
$(error TILE_CONFIG is $(TILE_CONFIG), not one of $(TILE_CONFIGS))
endif
TILE     := $(BUILD)/$(TILE_CONFIG)
TILE_SDC := constraints/$(TILE_CONFIG).sdc

# Views of a tile, one session a corner
tile_views = $(1)/pst_tile.lef $(1)/pst_tile.spef $(1)/pst_tile_SS.lib $(1)/pst_tile_TT.lib $(1)/pst_tile_FF.lib

# tile_rules CONFIG
define tile_rules
$(eval $(call synthesis_rules,$(1),$(TILE_RTL),$(TILE_PARAMS)))
$(eval $(call layout_chain,$(1),$(TILE_STAGES)))

# The DEF files are written by the stages beside their databases, so what
# is made from them depends on the database.
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/place_detail.odb flow/image.tcl
	$$(call picture,$(BUILD)/$(1)/placed.def,$$@)

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/image.tcl
	$$(call picture,$(BUILD)/$(1)/final.def,$$@)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py
	$$(call stream,$(BUILD)/$(1)/final.def,pst_tile,$$@)

# Every view is a target of the one rule, so that none is taken from an
# older database.
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/final.odb flow/views.tcl flow/setup.tcl constraints/$(1).sdc $(PNR_HOOKS) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))

$(call tile_views,$(BUILD)/$(1)) &: $(BUILD)/$(1)/views.sum
	for corner in SS TT FF; do \
	  DESIGN=pst_tile $(if $(filter-out pst_tile,$(1)),CONFIG=$(1) )BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc VIEW_CORNER=$$$$corner \
	  THREADS=$(PNR_THREADS) $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/$(1)/views_$$$$corner.log || exit 1; \
	done

# Hand-off constraints from the routed database, and their check
$(HANDOFF_CASES:%=$(BUILD)/$(1)/pst_tile_%.sdc): $(BUILD)/$(1)/pst_tile_%.sdc: $(BUILD)/$(1)/final.odb flow/handoff_sdc.tcl \
    flow/setup.tcl constraints/$(1).sdc $(PNR_HOOKS)
	HANDOFF_LEVEL=pst_tile HANDOFF_MODE=$$(call mode_of,$$*) HANDOFF_CORNER=$$(call corner_of,$$*) HANDOFF_SDC=$$@ \
	DESIGN=pst_tile $(if $(filter-out pst_tile,$(1)),CONFIG=$(1) )BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc THREADS=$(PNR_THREADS) \
	$(PNR) flow/handoff_sdc.tcl > $(BUILD)/$(1)/handoff_sdc_$$*.log 2>&1 || { tail $(BUILD)/$(1)/handoff_sdc_$$*.log; exit 1; }
	grep -E "^(working|mean|tree)" $(BUILD)/$(1)/handoff_sdc_$$*.log

$(HANDOFF_CASES:%=$(BUILD)/$(1)/pst_tile_%.check): $(BUILD)/$(1)/pst_tile_%.check: $(BUILD)/$(1)/pst_tile_%.sdc \
    $(BUILD)/$(1)/final.odb $(call tile_views,$(BUILD)/$(1)) flow/handoff_check.tcl constraints/$(1).sdc
	$$(call handoff_check,pst_tile,$$*,$(BUILD)/$(1)/final.v,$(BUILD)/$(1)/pst_tile.spef,,constraints/$(1).sdc)
endef

$(foreach config,$(TILE_CONFIGS),$(eval $(call tile_rules,$(config))))

TILE_VIEWS  := $(call tile_views,$(TILE))
TILE_SDCS   := $(HANDOFF_CASES:%=$(TILE)/pst_tile_%.sdc)
TILE_CHECKS := $(HANDOFF_CASES:%=$(TILE)/pst_tile_%.check)

all: tile

tile-synth: $(TILE)/synth.v
tile-place: $(TILE)/place_detail.odb $(TILE)/placed.png
tile-route: $(TILE)/route_detail.odb
tile: $(TILE)/final.gds $(TILE)/final.png $(TILE_VIEWS)
tile-sdc: $(TILE_CHECKS)

# Timing of one stage in one mode: make tile-report STAGE=place_detail MODE=func
STAGE ?= place_detail
MODE  ?= func
tile-report: $(TILE)/$(STAGE).odb
	DESIGN=pst_tile CONFIG=$(TILE_CONFIG) BUILD_DIR=$(TILE) SDC_FILE=$(TILE_SDC) REPORT_STAGE=$(STAGE) REPORT_MODE=$(MODE) \
	THREADS=$(PNR_THREADS) $(PNR) flow/report.tcl 2>&1 | tee $(TILE)/report_$(STAGE)_$(MODE).log

# Fan-out of the receive and clone registers, counted through buffers.
tile-check-fanout: $(TILE)/final.odb
	DESIGN=pst_tile CONFIG=$(TILE_CONFIG) BUILD_DIR=$(TILE) SDC_FILE=$(TILE_SDC) CHECK_STAGE=final FANOUT_LIMIT=32 \
	THREADS=$(PNR_THREADS) $(PNR) flow/check_fanout.tcl 2>&1 | tee $(TILE)/check_fanout.log

tile-clean:
	rm -rf $(TILE)

.PHONY: all tile-synth tile-place tile-route tile tile-sdc tile-report tile-check-fanout tile-clean

# ==========================================================================
# Checks, sign-off and hand-off
# ==========================================================================

# The checks of every landing.
ci:
	bash scripts/ci.sh

# Every level from the committed sources to GDS, then the sign-off runs and
# the project's own checks, for both tiles and the three top configurations:
# release 1.0 (pst_top), the split-bank derivative (pst_top_split) and its
# speed grade at 1.5 GHz (pst_top_split_1500). The tiles are judged first,
# because each top's levels check reads its tile's run; the tops are then
# judged side by side, each on its own locked limits. Every check runs on
# each configuration, and any failure fails.
TILE_CHECKS_OWN := tile-check-targets tile-check-fanout check-floorplan-tile check-loop-depth-tile scan-shift-tile
TOP_CHECKS_OWN  := check-floorplan-top top-check-fanout check-slvt check-loop-depth-top scan-shift-top check-xstate \
                   check-invariants flat-timing top-check-tile-skew check-power-sources
# The four tops run side by side, four threads each, on the 15 cores.
SIGNOFF_THREADS ?= 4

signoff:
	for config in $(TILE_CONFIGS); do \
	  $(MAKE) --no-print-directory TILE_CONFIG=$$config tile || exit 1; \
	done
	for config in $(TOP_CONFIGS); do \
	  $(MAKE) --no-print-directory TOP_CONFIG=$$config top top-views || exit 1; \
	done
	status=0; \
	for config in $(TILE_CONFIGS); do \
	  signoff run signoff/$$config.toml -j 7 > $(BUILD)/signoff_$$config.log 2>&1 & \
	done; \
	for run in $(TILE_CONFIGS); do \
	  wait -n || status=1; \
	done; \
	for config in $(TOP_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff_$$config.log 2>&1 & \
	done; \
	for run in $(TOP_CONFIGS); do \
	  wait -n || status=1; \
	done; \
	for run in $(TILE_CONFIGS) $(TOP_CONFIGS); do \
	  tail -n 40 $(BUILD)/signoff_$$run.log; \
	done; \
	for config in $(TILE_CONFIGS); do \
	  for check in $(TILE_CHECKS_OWN); do \
	    $(MAKE) --no-print-directory TILE_CONFIG=$$config $$check || { echo "FAIL $$check ($$config)"; status=1; }; \
	  done; \
	done; \
	for config in $(TOP_CONFIGS); do \
	  for check in $(TOP_CHECKS_OWN); do \
	    $(MAKE) --no-print-directory TOP_CONFIG=$$config $$check || { echo "FAIL $$check ($$config)"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The bump feed points of each configuration, written from its outline into
# its sign-off configuration's power file, and the check that the committed
# files are the generator's.
power-sources:
	for config in $(TOP_CONFIGS); do \
	  $(PYTHON_EXE) scripts/power_sources.py $$config -o signoff/$$config.power.toml || exit 1; \
	done

check-power-sources:
	mkdir -p $(TOP_BUILD)/checks
	$(PYTHON_EXE) scripts/power_sources.py $(TOP_CONFIG) -o $(TOP_BUILD)/checks/power.toml
	cmp signoff/$(TOP_CONFIG).power.toml $(TOP_BUILD)/checks/power.toml && echo "ok   feed points of $(TOP_CONFIG) from its outline"

# Views for chip integration: layout, abstract, a timing view a corner,
# netlist, parasitics and standalone constraints of each level and of both
# top configurations, all taken from the routed databases, and a manifest of
# their checksums.
HANDOFF := $(BUILD)/handoff

tile_handoff_files = $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(call tile_views,$(BUILD)/$(1)) \
  $(HANDOFF_CASES:%=$(BUILD)/$(1)/pst_tile_%.check)

handoff: $(foreach config,$(TILE_CONFIGS),$(call tile_handoff_files,$(config))) scripts/handoff_manifest.py
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for config in $(TILE_CONFIGS); do \
	  $(MAKE) --no-print-directory TILE_CONFIG=$$config handoff-tile || exit 1; \
	done
	for config in $(TOP_CONFIGS); do \
	  $(MAKE) --no-print-directory TOP_CONFIG=$$config handoff-top || exit 1; \
	done
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) \
	  $(foreach config,$(TILE_CONFIGS),--level $(config) $(BUILD)/$(config)/final.odb $(BUILD)/signoff/$(config)/report.json) \
	  $(foreach config,$(TOP_CONFIGS),--level $(config) build/$(config)/final.$(PNR_DB_EXT) $(BUILD)/signoff/$(config)/report.json) \
	  --checks $(foreach config,$(TILE_CONFIGS),$(HANDOFF_CASES:%=$(BUILD)/$(config)/pst_tile_%.check)) \
	  $(foreach config,$(TOP_CONFIGS),$(HANDOFF_CASES:%=build/$(config)/views/pst_top_%.check))
	ls -l $(HANDOFF)/*

# One tile's views, in a folder of its configuration's name. The module is
# pst_tile in both, so the files keep that name.
handoff-tile: $(call tile_handoff_files,$(TILE_CONFIG))
	mkdir -p $(HANDOFF)/$(TILE_CONFIG)
	cp $(TILE)/final.gds $(HANDOFF)/$(TILE_CONFIG)/pst_tile.gds
	cp $(TILE)/final.v $(HANDOFF)/$(TILE_CONFIG)/pst_tile.v
	cp $(TILE_VIEWS) $(TILE_SDCS) $(HANDOFF)/$(TILE_CONFIG)/
	$(MAKE) --no-print-directory scan-shift-tile
	cp $(SCAN_BUILD)/$(SCAN_TILE_RUN)/chain_map.txt $(HANDOFF)/$(TILE_CONFIG)/pst_tile_scan_chains.txt

# One top configuration's views, in a folder of its name. The module is
# pst_top in both, so the files keep that name.
handoff-top: $(TOP_BUILD)/final.$(PNR_DB_EXT) $(TOP_BUILD)/final.gds $(TOP_VIEW_FILES) $(TOP_CHECKS)
	mkdir -p $(HANDOFF)/$(TOP_CONFIG)
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/$(TOP_CONFIG)/pst_top.gds
	cp $(TOP_VIEW_FILES) $(TOP_SDCS) $(HANDOFF)/$(TOP_CONFIG)/
	$(MAKE) --no-print-directory scan-shift-top
	cp $(SCAN_BUILD)/$(TOP_CONFIG)/chain_map.txt $(HANDOFF)/$(TOP_CONFIG)/pst_top_scan_chains.txt

# Small layout pictures for the documents, scaled from the routed views, and
# the derivative's global-route crowding over its outline.
doc-images: build/pst_tile/final.png build/pst_tile_1500/final.png build/pst_top/final.png build/pst_top_split/final.png \
    build/pst_top_split_1500/final.png build/pst_top_split_eco/final.png build/pst_top_split/route_global.odb
	convert build/pst_tile/final.png -resize 600x doc/images/pst_tile.png
	convert build/pst_tile_1500/final.png -resize 600x doc/images/pst_tile_1500.png
	convert build/pst_top/final.png -resize 800x doc/images/pst_top.png
	convert build/pst_top_split/final.png -resize 800x doc/images/pst_top_split.png
	convert build/pst_top_split_1500/final.png -resize 800x doc/images/pst_top_split_1500.png
	convert build/pst_top_split_eco/final.png -resize 800x doc/images/pst_top_split_eco.png
	$(PYTHON_EXE) scripts/congestion_map.py build/pst_top_split/congestion.rpt build/pst_top_split/route_global.def \
	  build/pst_top_split/congestion.ppm
	convert build/pst_top_split/congestion.ppm doc/images/pst_top_split_congestion.png

.PHONY: ci signoff power-sources check-power-sources handoff handoff-tile handoff-top doc-images

# ==========================================================================
# Worked records
# ==========================================================================

# The pass records of the Interface Specification, section 5.1, from the
# reference model on the typed-in windows of tb/pst_record_example.sv.
EXAMPLE_BUILD := $(BUILD)/record_examples

record-examples:
	mkdir -p $(EXAMPLE_BUILD)
	$(SIMULATE) -f tb/pst_record_example.f --top pst_record_example 2>&1 | tee $(EXAMPLE_BUILD)/records.txt

.PHONY: record-examples

# ==========================================================================
# Integration figures
# ==========================================================================

# The figures of the Integration Notes, read from the views, the sign-off
# reports of both levels and signoff/pending. Give the sign-off folders of
# the runs that judged the layout.
TOP_SIGNOFF  ?= build/signoff/pst_top
TILE_SIGNOFF ?= build/signoff/pst_tile

integration-figures:
	$(PYTHON_EXE) scripts/integration_figures.py --top-signoff $(TOP_SIGNOFF) --tile-signoff $(TILE_SIGNOFF)

# The port-budget reference register and its clock arrival, one OpenSTA
# session a corner, on the routed top and the extraction of its views.
REFERENCE_THREADS ?= 4

clock-reference:
	mkdir -p build/pst_top/checks
	for corner in SS TT FF; do \
	  REFERENCE_CORNER=$$corner TOP_BUILD=build/pst_top TILE_BUILD=build/pst_tile SDC_FILE=constraints/pst_top.sdc \
	  THREADS=$(REFERENCE_THREADS) $(STA) -no_init -exit scripts/clock_reference.tcl > build/pst_top/checks/clock_reference_$$corner.log 2>&1 || exit 1; \
	  grep -A6 -E "^(reference|worst) " build/pst_top/checks/clock_reference_$$corner.log | grep -Ev "^(--|-+)?$$"; \
	done

# Power of both top configurations by class and by unit, read from their
# sign-off runs' power reports (scripts/power_classes.py). The table of the
# Integration Notes, section 13, is its output for the runs it names.
POWER_RUNS ?= build/signoff

power-classes:
	$(PYTHON_EXE) scripts/power_classes.py "release 1.0=$(POWER_RUNS)/pst_top=signoff/pst_top.limits.toml" \
	  "derivative=$(POWER_RUNS)/pst_top_split=signoff/pst_top_split.limits.toml" \
	  "grade=$(POWER_RUNS)/pst_top_split_1500=signoff/pst_top_split_1500.limits.toml"

.PHONY: integration-figures clock-reference power-classes

# ==========================================================================
# Equivalence
# ==========================================================================

include tools/equivalence.mk
