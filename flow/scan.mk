# ==========================================================================
# scan.mk : scan shift simulation of the routed levels
# ==========================================================================

SCAN_BUILD   := build/scan
SCAN_TILE     = $(TILE)/final.v
SCAN_TOP     := $(TOP_BUILD)/final.v
SCAN_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SRAMS   := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
SCAN_TIMEOUT ?= 1800
SCAN_DAMAGE  ?= si

# The targets read the routed netlists as they stand and never rebuild them,
# because the layout folders belong to the flow. The script copies them into
# its own folder first. The top runs in a folder named after TOP_CONFIG.

# scan_shift LEVEL, FOLDER, OPTIONS
define scan_shift
	@mkdir -p $(SCAN_BUILD)
	SCAN_SIMULATOR="$(SIMULATE_NETLIST)" $(PYTHON_EXE) scripts/scan_shift.py $(1) --work $(SCAN_BUILD)/$(2) \
	  --tile-netlist $(SCAN_TILE) --cell-models $(SCAN_CELLS) --timeout $(SCAN_TIMEOUT) $(3) \
	  2>&1 | tee $(SCAN_BUILD)/$(2).log
endef

# The tile of TILE_CONFIG alone, and the top with its own tile
SCAN_TILE_RUN = $(if $(filter pst_tile,$(TILE_CONFIG)),tile,$(TILE_CONFIG))

scan-shift-tile:
	$(call scan_shift,tile,$(SCAN_TILE_RUN))

scan-shift-top: SCAN_TILE = $(TILE_BUILD)/final.v
scan-shift-top:
	$(call scan_shift,top,$(TOP_CONFIG),--top-netlist $(SCAN_TOP) --sram-models $(SCAN_SRAMS))

# Expected to fail: the tile with one flop of chain 0 damaged (si or se).
scan-shift-broken:
	$(call scan_shift,tile,broken_$(SCAN_DAMAGE),--damage $(SCAN_DAMAGE))

.PHONY: scan-shift-tile scan-shift-top scan-shift-broken
