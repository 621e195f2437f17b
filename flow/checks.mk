# ==========================================================================
# checks.mk : the project's own checks of the routed levels
# ==========================================================================

LOOP_BUILD     := build/loop
XCHECK_BUILD   := build/xcheck/$(TOP_CONFIG)
FANOUT_BUILD   := build/fanout/$(TOP_CONFIG)
SLVT_BUILD     := build/slvt/$(TOP_CONFIG)
CHECK_NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_SRAMS    := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
CHECK_THREADS  ?= 2
CHECK_TIMEOUT  ?= 1800

# The targets read the routed netlists as they stand and never rebuild them,
# because the layout folders belong to the flow. Each run copies them into
# its own folder first. The top's checks read the build of TOP_CONFIG and
# write below a folder of that name, so that both configurations' results
# stand side by side.

# The ECO configuration runs the bench on its patched copy of the RTL, from
# a file list that names that copy in place of rtl/.
ifneq ($(TOP_ECO),)
BENCH_LIST := $(TOP_BUILD)/pst_tb.f

$(BENCH_LIST): tb/pst_tb.f $(ECO_RTL)
	sed 's|^rtl/|$(TOP_BUILD)/rtl/|' $< > $@.new && mv $@.new $@
else
BENCH_LIST := tb/pst_tb.f
endif

# ==========================================================================
# Link depth
# ==========================================================================

LOOP_BYPASS  := g_cell[4].u_cell.stage1_h_left[5]$$_DFF_P_
LOOP_EXTRA   := --instance gen_tile[8].u_tile --pin west_h_in --bit 7

# loop_depth LEVEL, FOLDER, NETLIST, OPTIONS
define loop_depth
	sha256sum $(2)/*.v | tee $(2)/report.txt
	$(PYTHON_EXE) scripts/check_loop_depth.py $(1) $(3) $(4) --kit $(CHECK_NLDM) 2>&1 | tee -a $(2)/report.txt
endef

# The tile's checks judge the tile of TILE_CONFIG, in a folder of its own
# for the grade.
LOOP_TILE = $(LOOP_BUILD)/$(if $(filter pst_tile,$(TILE_CONFIG)),tile,$(TILE_CONFIG))

check-loop-depth-tile:
	mkdir -p $(LOOP_TILE)
	cp $(TILE)/final.v $(LOOP_TILE)/pst_tile.v
	$(call loop_depth,tile,$(LOOP_TILE),$(LOOP_TILE)/pst_tile.v)

LOOP_TOP := $(LOOP_BUILD)/$(TOP_CONFIG)

check-loop-depth-top:
	mkdir -p $(LOOP_TOP)/top
	cp $(TILE_BUILD)/final.v $(LOOP_TOP)/top/pst_tile.v
	cp $(TOP_BUILD)/final.v $(LOOP_TOP)/top/pst_top.v
	$(call loop_depth,top,$(LOOP_TOP)/top,$(LOOP_TOP)/top/pst_top.v,--tile-netlist $(LOOP_TOP)/top/pst_tile.v)

# Expected to fail: one stage 1 register of g_cell[4] replaced by an inverter.
check-loop-depth-bypass:
	mkdir -p $(LOOP_BUILD)/bypass
	cp $(TILE)/final.v $(LOOP_BUILD)/bypass/final.v
	$(PYTHON_EXE) scripts/damage_netlist.py bypass $(LOOP_BUILD)/bypass/final.v $(LOOP_BUILD)/bypass/pst_tile.v \
	  --instance '$(LOOP_BYPASS)'
	$(call loop_depth,tile,$(LOOP_BUILD)/bypass,$(LOOP_BUILD)/bypass/pst_tile.v)

# Expected to fail: a register added at the turn, from tile 7 into tile 8.
check-loop-depth-extra:
	mkdir -p $(LOOP_TOP)/extra
	cp $(TILE_BUILD)/final.v $(LOOP_TOP)/extra/pst_tile.v
	cp $(TOP_BUILD)/final.v $(LOOP_TOP)/extra/final.v
	$(PYTHON_EXE) scripts/damage_netlist.py insert $(LOOP_TOP)/extra/final.v $(LOOP_TOP)/extra/pst_top.v $(LOOP_EXTRA)
	$(call loop_depth,top,$(LOOP_TOP)/extra,$(LOOP_TOP)/extra/pst_top.v,--tile-netlist $(LOOP_TOP)/extra/pst_tile.v)

.PHONY: check-loop-depth-tile check-loop-depth-top check-loop-depth-bypass check-loop-depth-extra

# ==========================================================================
# Four-state reset
# ==========================================================================

XCHECK_RESET_CYCLES ?= 7
XCHECK_RTL          := --design designs/$(TOP_CONFIG).json $(addprefix --define ,$(TOP_DEFINES))

# xcheck SOURCE, FOLDER, OPTIONS
define xcheck
	@mkdir -p $(XCHECK_BUILD)
	XCHECK_SIMULATOR="$(SIMULATE_NETLIST)" $(PYTHON_EXE) scripts/reset_xcheck.py $(1) --work $(XCHECK_BUILD)/$(2) \
	  --cell-models $(CHECK_CELLS) --sram-models $(CHECK_SRAMS) --timeout $(CHECK_TIMEOUT) $(3) \
	  2>&1 | tee $(XCHECK_BUILD)/$(2).log
endef

check-xstate check-xstate-short-reset: SIM_THREADS = $(CHECK_THREADS)
check-xstate check-xstate-short-reset: $(if $(TOP_ECO),$(ECO_RTL))

# The ECO's gates also drive the SRAM clocks, which the bench cannot see, so
# its runs watch each macro's clock pin as well.
XCHECK_WATCH := $(if $(TOP_ECO), --watch-clocks)

check-xstate:
	$(call xcheck,rtl,rtl,$(XCHECK_RTL)$(XCHECK_WATCH))
	$(call xcheck,netlist,netlist,--top-netlist $(TOP_BUILD)/final.v --tile-netlist $(TILE_BUILD)/final.v$(XCHECK_WATCH))

# Expected to fail: rst_n low for one cycle less than the minimum.
check-xstate-short-reset:
	$(call xcheck,rtl,short_reset,$(XCHECK_RTL) --plusargs +reset_cycles=$(XCHECK_RESET_CYCLES))

.PHONY: check-xstate check-xstate-short-reset

# ==========================================================================
# Stage balance and floorplan
# ==========================================================================

tile-check-targets:
	$(PYTHON_EXE) scripts/check_tile_targets.py pst_tile $(TILE)/final.log $(TILE)/final.def

check-floorplan-tile:
	$(PYTHON_EXE) scripts/check_floorplan.py tile $(TILE)/placed.def flow/$(TILE_CONFIG).settings.tcl

# floorplan_top DEF, CONFIGURATION
floorplan_top = $(PYTHON_EXE) scripts/check_floorplan.py top $(1) flow/top/settings.tcl \
  --config flow/top/$(2).config.tcl --tile-lef $(TILE_BUILD)/pst_tile.lef

# The ECO keeps the derivative's placement and has no placed DEF of its
# own, so its routed DEF is judged.
FLOORPLAN_DEF := $(TOP_BUILD)/$(if $(TOP_ECO),final,place).def

check-floorplan-top:
	$(call floorplan_top,$(FLOORPLAN_DEF),$(TOP_CONFIG))

TOP_CROSSED := $(if $(filter pst_top,$(TOP_CONFIG)),pst_top_split,pst_top)

# Expected to fail: the other configuration's placed DEF judged as this one
# (by default the derivative's against release 1.0).
check-floorplan-top-crossed:
	$(call floorplan_top,build/$(TOP_CROSSED)/place.def,$(TOP_CONFIG))

.PHONY: tile-check-targets check-floorplan-tile check-floorplan-top check-floorplan-top-crossed

# ==========================================================================
# Fan-out of the strip
# ==========================================================================

FANOUT_LIMIT ?= 32

# Phase bit 0 of the broadcast tree: bit 16 of the root and its group and
# tile copies.
FANOUT_PHASE_TREE := 'u_broadcast.root[16]$$_DFF_P_' \
                     $(foreach group,0 1 2 3,'u_broadcast.group_value[$(group)][16]$$_DFF_P_') \
                     $(foreach tile,$(shell seq 0 15),'u_broadcast.tile_value[$(tile)][16]$$_DFF_P_')

# top_fanout FOLDER, NETLIST
define top_fanout
	$(PYTHON_EXE) scripts/check_top_fanout.py $(2) --tile-liberty $(1)/pst_tile_TT.lib --kit $(CHECK_NLDM) \
	  --limit $(FANOUT_LIMIT) --config $(TOP_CONFIG) 2>&1 | tee $(1)/report.txt
endef

top-check-fanout:
	mkdir -p $(FANOUT_BUILD)/top
	cp $(TOP_BUILD)/final.v $(FANOUT_BUILD)/top/pst_top.v
	cp $(TILE_BUILD)/pst_tile_TT.lib $(FANOUT_BUILD)/top/pst_tile_TT.lib
	$(call top_fanout,$(FANOUT_BUILD)/top,$(FANOUT_BUILD)/top/pst_top.v)

# Expected to fail: the phase tree bypassed, so that the feeder's phase
# register drives every tile.
top-check-fanout-broken:
	mkdir -p $(FANOUT_BUILD)/broken
	cp $(TOP_BUILD)/final.v $(FANOUT_BUILD)/broken/final.v
	cp $(TILE_BUILD)/pst_tile_TT.lib $(FANOUT_BUILD)/broken/pst_tile_TT.lib
	$(PYTHON_EXE) scripts/damage_netlist.py bypass $(FANOUT_BUILD)/broken/final.v $(FANOUT_BUILD)/broken/pst_top.v \
	  $(addprefix --instance ,$(FANOUT_PHASE_TREE)) > $(FANOUT_BUILD)/broken/damage.txt
	$(call top_fanout,$(FANOUT_BUILD)/broken,$(FANOUT_BUILD)/broken/pst_top.v)

.PHONY: top-check-fanout top-check-fanout-broken

# ==========================================================================
# Vt mix of the block
# ==========================================================================

# slvt FOLDER
define slvt
	$(PYTHON_EXE) scripts/check_slvt.py $(1)/pst_top.def --tile-def $(1)/pst_tile.def --config $(TOP_CONFIG) \
	  2>&1 | tee $(1)/report.txt
endef

check-slvt:
	mkdir -p $(SLVT_BUILD)/block
	cp $(TOP_BUILD)/final.def $(SLVT_BUILD)/block/pst_top.def
	cp $(TILE_BUILD)/final.def $(SLVT_BUILD)/block/pst_tile.def
	$(call slvt,$(SLVT_BUILD)/block)

# Expected to fail: every RVT cell of the tile renamed to its SLVT twin.
check-slvt-broken:
	mkdir -p $(SLVT_BUILD)/broken
	cp $(TOP_BUILD)/final.def $(SLVT_BUILD)/broken/pst_top.def
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(TILE_BUILD)/final.def > $(SLVT_BUILD)/broken/pst_tile.def
	$(call slvt,$(SLVT_BUILD)/broken)

.PHONY: check-slvt check-slvt-broken

# ==========================================================================
# Invariants inside the design
# ==========================================================================

# The twelve bench runs with the checkers of tb/pst_invariants.sv bound into
# the array and the merge, on the RTL of the configuration. Each run must pass
# and print the checkers' summary, or the checkers were not bound.
INVARIANT_BUILD := build/invariants/$(TOP_CONFIG)
INVARIANT_FILES ?= tb/pst_invariants.sv
INVARIANT_RUNS  ?= workload:1 latency:1 corner:1 hazard:1 reset:1 config:1 malformed:1 backpressure:1 \
                   scoring:1 random:1 random:2 sweep:1

check-invariants: SIM_THREADS = $(CHECK_THREADS)
check-invariants: $(BENCH_LIST)
	@mkdir -p $(INVARIANT_BUILD)
	status=0; for run in $(INVARIANT_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(INVARIANT_BUILD)/$${test}_$${seed}.log; \
	  $(SIMULATE_PINNED) $(addprefix -D ,$(TOP_DEFINES)) -f $(BENCH_LIST) $(INVARIANT_FILES) --top pst_tb \
	    +test=$$test +seed=$$seed > $$log 2>&1 \
	    && grep -q "^SUMMARY design checks saw" $$log \
	    && echo "ok   $$test seed $$seed: $$(grep '^SUMMARY design checks saw' $$log | cut -c16-)" \
	    || { echo "FAIL $$test seed $$seed, see $$log"; status=1; }; \
	done; exit $$status

.PHONY: check-invariants

# ==========================================================================
# SRAM duty
# ==========================================================================

# The sustained workload run, whose activity the sign-off's power check
# reads, with a counter bound into every SRAM wrapper. The counters print
# their figures at the end of the run, so a run without them was not bound.
DUTY_BUILD := build/duty/$(TOP_CONFIG)
DUTY_SRAMS := $(if $(filter pst_top_split%,$(TOP_CONFIG)),18,10)
DUTY_LOG   := $(DUTY_BUILD)/workload_1.log

sram-duty: SIM_THREADS = $(CHECK_THREADS)
sram-duty: $(BENCH_LIST) scripts/sram_duty.sv
	@mkdir -p $(DUTY_BUILD)
	rm -f $(DUTY_BUILD)/duty.txt
	$(SIMULATE_PINNED) $(addprefix -D ,$(TOP_DEFINES)) \
	  -f $(BENCH_LIST) scripts/sram_duty.sv --top pst_tb +test=workload +seed=1 > $(DUTY_LOG) 2>&1 \
	  || { tail -n 5 $(DUTY_LOG); echo "FAIL simulation, see $(DUTY_LOG)"; exit 1; }
	grep -q "^BENCH PASS" $(DUTY_LOG) || { echo "FAIL no bench verdict in $(DUTY_LOG)"; exit 1; }
	awk -v srams=$(DUTY_SRAMS) -v config=$(TOP_CONFIG) ' \
	  $$1 == "SRAM_DUTY" { \
	    rows[++count] = sprintf("%-52s %8d %8d %8d %7.2f%%", $$2, $$4, $$6, $$8, 100 * $$4 / $$8); \
	    if ($$4 > $$8 / 2) over = over " " $$2; } \
	  $$1 == "SRAM_DUTY_TOTAL" { total = sprintf("%-52s %8d %8d %8d %7.2f%%", "total, " $$3 " SRAMs", $$5, $$7, $$9, \
	    100 * $$5 / $$9); } \
	  END { \
	    if (count != srams || total == "") { \
	      printf "FAIL %d SRAM counters reported, %s has %d\n", count, config, srams; exit 1; } \
	    printf "%s, workload seed 1, cycles from the release of rst_n to the end of the run\n", config; \
	    printf "%-52s %8s %8s %8s %8s\n", "instance", "enable", "write", "cycles", "duty"; \
	    for (row = 1; row <= count; row++) print rows[row]; \
	    print total; \
	    print "enabled in more than half the cycles:" (over == "" ? " none" : over); \
	  }' $(DUTY_LOG) > $(DUTY_BUILD)/duty.txt.new || { cat $(DUTY_BUILD)/duty.txt.new; exit 1; }
	mv $(DUTY_BUILD)/duty.txt.new $(DUTY_BUILD)/duty.txt
	cat $(DUTY_BUILD)/duty.txt

.PHONY: sram-duty
