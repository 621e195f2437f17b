# ==========================================================================
# flat.mk : flat timing of the top with every tile from its gates
# ==========================================================================

FLAT         := $(BUILD)/flat/$(TOP_CONFIG)
FLAT_MODES   := func shift
FLAT_CORNERS := SS TT FF
FLAT_THREADS ?= 2

# ==========================================================================
# Inputs
# ==========================================================================

# Each run reads copies, so that a layout rebuilt meanwhile cannot mix two
# sets. A file is copied only when it differs, so unchanged inputs keep their
# date. A netlist older than its database means that the final stage is
# being rerun. The copies must also be the files that the stages summed: the
# tile's views made from this tile's database, and the top built on these
# views. Otherwise one level is being rebuilt, and the copy stops. The top is
# that of TOP_CONFIG, and each configuration keeps its own copies.
FLAT_TILE_FILES := final.odb final.v pst_tile.lef pst_tile_SS.lib pst_tile_TT.lib pst_tile_FF.lib
FLAT_TOP_FILES  := final.odb final.v
FLAT_COPIES     := $(addprefix $(FLAT)/inputs/pst_tile/,$(FLAT_TILE_FILES)) \
                   $(addprefix $(FLAT)/inputs/pst_top/,$(FLAT_TOP_FILES))

# flat_copy SOURCE, LEVEL, FILES
define flat_copy
	@mkdir -p $(FLAT)/inputs/$(2)
	@if [ $(1)/final.v -ot $(1)/final.odb ]; then \
	  echo "$(1): netlist older than database, final stage running"; exit 1; fi
	@for file in $(3); do \
	  cmp -s $(1)/$$file $(FLAT)/inputs/$(2)/$$file || \
	  { cp $(1)/$$file $(FLAT)/inputs/$(2)/$$file && echo "copied $(1)/$$file"; } || exit 1; \
	done
endef

# flat_summed SUM_FILE, SOURCE, COPY
flat_summed = grep -q "^$$(sha256sum < $(3) | cut -c1-64)  $(2)$$" $(1)

$(FLAT_COPIES) &: FORCE
	$(call flat_copy,$(TILE_BUILD),pst_tile,$(FLAT_TILE_FILES))
	$(call flat_copy,$(TOP_BUILD),pst_top,$(FLAT_TOP_FILES))
	@$(call flat_summed,$(TILE_BUILD)/views.sum,$(TILE_BUILD)/final.odb,$(FLAT)/inputs/pst_tile/final.odb) || \
	  { echo "$(TILE_BUILD): views not made from this final database"; exit 1; }
	@for file in $(filter-out final.%,$(FLAT_TILE_FILES)); do \
	  $(call flat_summed,$(TOP_BUILD)/final.sum,$(TILE_BUILD)/$$file,$(FLAT)/inputs/pst_tile/$$file) || \
	  { echo "$(TOP_BUILD): final stage not built on the tile's $$file"; exit 1; }; \
	done

# ==========================================================================
# Parasitics
# ==========================================================================

$(FLAT)/%.spef: $(FLAT)/inputs/%/final.odb flow/flat_spef.tcl
	FLAT_DB=$< FLAT_SPEF=$@.new THREADS=$(FLAT_THREADS) \
	$(PNR) flow/flat_spef.tcl 2>&1 | tee $(FLAT)/$*_spef.log && mv $@.new $@

# ==========================================================================
# Timing, one session a mode and corner
# ==========================================================================

# OpenSTA times the sessions, three side by side with one thread each. The
# router's sessions remain as flat-timing-router, for comparison.
STA              ?= sta
FLAT_STA         := $(STA) -no_init -no_splash -exit
FLAT_JOBS        ?= 3
FLAT_STA_THREADS ?= 1

FLAT_INPUTS := $(FLAT)/pst_top.spef $(FLAT)/pst_tile.spef $(FLAT)/inputs/pst_top/final.v \
               $(FLAT)/inputs/pst_tile/final.v $(TOP_SDC)

# A run that crashes keeps its log for the summary, dated back so that the
# next make runs it again.
# flat_run FOLDER, MODE, CORNER, SCRIPT, COMMAND, THREADS
define flat_run
$(FLAT)/$(1)/$(2)_$(3).log: $(FLAT_INPUTS) flow/$(4)
	@mkdir -p $(FLAT)/$(1)
	{ FLAT_DIR=$(FLAT) FLAT_CORNER=$(3) SIGNOFF_MODE=$(2) SDC_FILE=$(TOP_SDC) \
	  THREADS=$(6) $(5) flow/$(4); echo "exit status $$$$?"; } > $$@ 2>&1
	@tail -n 2 $$@
	@grep -q "^exit status 0$$$$" $$@ || touch -d @0 $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(eval $(call flat_run,sta,$(mode),$(corner),flat_timing_sta.tcl,$(FLAT_STA),$(FLAT_STA_THREADS))) \
  $(eval $(call flat_run,router,$(mode),$(corner),flat_timing.tcl,$(PNR),$(FLAT_THREADS)))))

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

FLAT_STA_LOGS    := $(FLAT_RUNS:%=$(FLAT)/sta/%.log)
FLAT_ROUTER_LOGS := $(FLAT_RUNS:%=$(FLAT)/router/%.log)

# The parasitics are made first, one at a time, so that only the sessions
# run side by side.
flat-timing: $(FLAT)/pst_top.spef $(FLAT)/pst_tile.spef
	+$(MAKE) -j$(FLAT_JOBS) flat-sessions
	$(PYTHON_EXE) scripts/check_flat_timing.py --open-key $(TOP_CONFIG)_flat_timing $(FLAT)/sta/summary.txt $(FLAT_STA_LOGS)

flat-sessions: $(FLAT_STA_LOGS)

flat-timing-router: $(FLAT_ROUTER_LOGS)
	$(PYTHON_EXE) scripts/check_flat_timing.py $(FLAT)/router/summary.txt $(FLAT_ROUTER_LOGS)

# ==========================================================================
# Comparison with the top's own timing
# ==========================================================================

# The top's report on the tile's abstract views, and the tile's own report,
# both on the copies that the flat runs read.
# flat_abstract MODE, CORNER
define flat_abstract
$(FLAT)/abstract_$(1)_$(2).log: $(FLAT_COPIES) flow/top/report.tcl $(TOP_SCRIPTS)
	TOP_BUILD=$(FLAT)/inputs/pst_top TILE_BUILD=$(FLAT)/inputs/pst_tile SDC_FILE=$(TOP_SDC) \
	REPORT_STAGE=final REPORT_CORNER=$(2) SIGNOFF_MODE=$(1) THREADS=$(FLAT_THREADS) \
	$(PNR) flow/top/report.tcl 2>&1 | tee $$@.new && mv $$@.new $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_abstract,$(mode),$(corner)))))

FLAT_TILE_CONFIG := $(notdir $(TILE_BUILD))

$(FLAT)/tile_alone_%.log: $(addprefix $(FLAT)/inputs/pst_tile/,$(FLAT_TILE_FILES)) flow/report.tcl flow/setup.tcl \
    flow/$(FLAT_TILE_CONFIG).settings.tcl constraints/$(FLAT_TILE_CONFIG).sdc
	DESIGN=pst_tile CONFIG=$(FLAT_TILE_CONFIG) BUILD_DIR=$(FLAT)/inputs/pst_tile SDC_FILE=constraints/$(FLAT_TILE_CONFIG).sdc REPORT_STAGE=final \
	REPORT_MODE=$* THREADS=$(FLAT_THREADS) $(PNR) flow/report.tcl 2>&1 | tee $@.new && mv $@.new $@

flat-compare: $(foreach mode,$(FLAT_MODES),$(FLAT)/tile_alone_$(mode).log \
    $(foreach corner,$(FLAT_CORNERS),$(FLAT)/abstract_$(mode)_$(corner).log))

flat-clean:
	rm -rf $(FLAT)

.PHONY: flat-timing flat-sessions flat-timing-router flat-compare flat-clean
