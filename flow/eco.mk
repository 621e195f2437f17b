# ==========================================================================
# eco.mk : SRAM clock-gating ECO of the derivative
# ==========================================================================

# The ECO starts from the derivative's routed database as make rebuilds it,
# with the derivative's tile, and patches a copy of the RTL.
ECO_START := build/pst_top_split
ECO_PATCH := eco/sram_clock_gate.patch
ECO_RTL   := $(patsubst rtl/%,$(TOP_BUILD)/rtl/%,$(wildcard rtl/*.sv))

# Patched RTL
$(TOP_BUILD)/rtl.sum: $(wildcard rtl/*.sv) $(ECO_PATCH) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))

$(ECO_RTL) &: $(TOP_BUILD)/rtl.sum
	rm -rf $(TOP_BUILD)/rtl
	cp -r rtl $(TOP_BUILD)/rtl
	patch -d $(TOP_BUILD) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)

eco-rtl: $(ECO_RTL)

# eco_stage STAGE, PREVIOUS_OUTPUT, OUTPUT
define eco_stage
$(TOP_BUILD)/$(3).sum: $(2) flow/top/$(1).tcl $(TOP_SCRIPTS) $(TOP_TILE) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))

$(TOP_BUILD)/$(3).$(PNR_DB_EXT): $(TOP_BUILD)/$(3).sum
	TOP_BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) ECO_START=$(ECO_START) NETLIST=$(TOP_BUILD)/synth.v \
	SDC_FILE=$(TOP_SDC) THREADS=$(PNR_THREADS) \
	$(PNR) flow/top/$(1).tcl 2>&1 | tee $(TOP_BUILD)/$(1).log
endef

# Gates added, placed and sized, judged at global route; then the changed
# nets routed, repaired, filled and extracted.
$(eval $(call eco_stage,clock_gate,$(ECO_START)/final.$(PNR_DB_EXT),clock_gate))
$(eval $(call eco_stage,clock_gate_route,$(TOP_BUILD)/clock_gate.$(PNR_DB_EXT),final))

# The resynthesized patched RTL, which the sign-off's equivalence compares
top: $(TOP_BUILD)/synth.v
eco-place: $(TOP_BUILD)/clock_gate.$(PNR_DB_EXT)

.PHONY: eco-rtl eco-place

# SRAM clock arrivals of the start and of the ECO at each corner
ECO_REPORT := $(TOP_BUILD)/clock_report
eco-clock-report: $(TOP_BUILD)/final.$(PNR_DB_EXT) flow/top/clock_gate_report.tcl
	mkdir -p $(ECO_REPORT)
	for corner in SS TT FF; do \
	  TOP_BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) SDC_FILE=$(TOP_SDC) THREADS=$(PNR_THREADS) \
	  REPORT_CORNER=$$corner REPORT_SRAMS=$(TOP_BUILD)/clock_gate_start.tcl \
	  REPORT_DB=$(ECO_START)/final.$(PNR_DB_EXT) REPORT_TABLE=$(ECO_REPORT)/start_$$corner.tcl \
	  $(PNR) flow/top/clock_gate_report.tcl > $(ECO_REPORT)/start_$$corner.log 2>&1 || exit 1; \
	  TOP_BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) SDC_FILE=$(TOP_SDC) THREADS=$(PNR_THREADS) \
	  REPORT_CORNER=$$corner REPORT_SRAMS=$(TOP_BUILD)/clock_gate_start.tcl \
	  REPORT_DB=$(TOP_BUILD)/final.$(PNR_DB_EXT) REPORT_TABLE=$(ECO_REPORT)/eco_$$corner.txt \
	  REPORT_START=$(ECO_REPORT)/start_$$corner.tcl \
	  $(PNR) flow/top/clock_gate_report.tcl > $(ECO_REPORT)/eco_$$corner.log 2>&1 || exit 1; \
	  grep -A30 "^SRAM" $(ECO_REPORT)/eco_$$corner.log | tee $(ECO_REPORT)/eco_$$corner.txt; \
	done

.PHONY: eco-clock-report

# The worst enable path of the ECO's gates at SS, in full, with every gate's
# enable slack
eco-enable-path: $(TOP_BUILD)/final.$(PNR_DB_EXT) flow/top/clock_gate_enable.tcl
	mkdir -p $(ECO_REPORT)
	TOP_BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) SDC_FILE=$(TOP_SDC) THREADS=$(PNR_THREADS) \
	REPORT_CORNER=SS REPORT_DB=$(TOP_BUILD)/final.$(PNR_DB_EXT) \
	$(PNR) flow/top/clock_gate_enable.tcl > $(ECO_REPORT)/enable_SS.log 2>&1 \
	  || { tail -n 5 $(ECO_REPORT)/enable_SS.log; exit 1; }
	grep "^ENABLE" $(ECO_REPORT)/enable_SS.log

.PHONY: eco-enable-path
