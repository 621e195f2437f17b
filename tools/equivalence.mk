# ==========================================================================
# equivalence.mk : eqcheck of each level's last netlist
# ==========================================================================

EQUIVALENCE_BUDGET  ?= 3600
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_JOB     := tools/equivalence.yaml
EQUIVALENCE_LIBERTY  = $(call liberty,RVT LVT SLVT)

TILE_EQUIVALENCE ?= $(TILE)/equivalence
TOP_EQUIVALENCE  ?= $(TOP_BUILD)/equivalence

# The top is compared on its routed netlist once its final stage has run.
TOP_NETLIST        = $(if $(wildcard $(TOP_BUILD)/final.v),$(TOP_BUILD)/final.v,$(TOP_BUILD)/synth.v)
TOP_NETLIST_SOURCE = $(if $(wildcard $(TOP_BUILD)/final.v),$(TOP_BUILD)/final.$(PNR_DB_EXT),$(TOP_BUILD)/synth.v)

empty :=
space := $(empty) $(empty)
comma := ,
close := )
open := (
apostrophe := '"'"'

# ==========================================================================
# Proof recipe
# ==========================================================================

# prove FOLDER, TOP, RTL_FILES, PARAMETERS, BOX_LIBERTY, NETLIST, SCAN_OUTPUTS, CONSTANTS, BOX_SCAN_INPUTS, CONTROL_RULE,
#       DEFINES
#
# DEFINES are the build's macros (the derivative's PST_SPLIT_BANKS), given to
# the reference and to the hint synthesis alike.
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real path of FOLDER and reads FOLDER/inputs.
# The scan outputs are taken off the reference and off a copy of the netlist,
# because the RTL ties them low and the layout stitches the chains. A port
# may stand last in the module's header, where the comma before it goes too,
# and the header may be written on one line or one port a line.
# Only the top module's header and declarations change: a synthesized
# netlist also holds the hardened blocks' empty modules, whose scan outputs
# stay.
# The scan inputs of hardened blocks are tied low in the netlist copy as in
# the RTL, since with scan_en at 0 no block reads them.
# The RTL is synthesized again as the layout's netlist was, only to write the
# inner stages that the job takes as hints.
define prove
	$(if $(strip $(1)),,$(error the equivalence folder of $(2) is not set))
	rm -rf $(1)/inputs $(1)/job.yaml $(1)/report.json $(1)/eqcheck.log $(1)/run.log
	mkdir -p $(1)/inputs

	SYNTH_TOP=$(2) SYNTH_FILES="$(3)" SYNTH_PARAMS="$(4)" SYNTH_DEFINES="$(11)" SYNTH_SDC=constraints/$(2).sdc \
	  SYNTH_NETLIST=$(1)/inputs/synth.v SYNTH_STAGES=$(1)/inputs/stages SYNTH_LIBS="$(call liberty,RVT LVT) $(5)" \
	  SIGNOFF_MODE=func THREADS=$(EQUIVALENCE_THREADS) $(SYNTH) > $(1)/stages.log 2>&1

	$(GATESYN) ref --top $(2) $(addprefix -G ,$(4)) $(addprefix -D ,$(11)) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY) $(5)) \
	  $(addprefix --remove-port ,$(7)) --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(3) \
	  2>&1 | tee $(1)/reference.log

	cp $(6) $(1)/inputs/netlist.v
	$(foreach pin,$(9),perl -0pi -e 's/\.$(pin)\x28(?:\{[^}]*\}|[^\x28\x29]*)\x29/.$(pin)\x282$(apostrophe)b00\x29/g' $(1)/inputs/netlist.v &&) true
	$(foreach port,$(7),perl -0pi -e 's/(module $(2) ?\$(open)[^;]*?),\s*$(port)\$(close)\s*;/$$1$(close);/' $(1)/inputs/netlist.v && \
	  sed -i -e '/^module $(2) (/,/);/{/^ *$(port),$$/d}' \
	  -e '/^module $(2) \{0,1\}$(open)/,/^endmodule/s/^ *output \(\[[0-9:]*\] \)\{0,1\}$(port);/ wire \1$(port);/' $(1)/inputs/netlist.v && \
	  ! sed -n '/^module $(2) \{0,1\}$(open)/,/^endmodule/p' $(1)/inputs/netlist.v | grep -q '^ *output .*\<$(port);' &&) true

	sed -e "s|@TOP@|$(2)|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(realpath $(EQUIVALENCE_LIBERTY) $(5))))|" \
	  -e "s|@CONSTANTS@|$(8)|" -e "s|@CONTROL_RULE@|$(10)|" \
	  -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
	  $(EQUIVALENCE_JOB) > $(1)/job.yaml

	cd "$$(realpath $(1))" && $(EQUIVALENT) job.yaml 2>&1 | tee run.log
endef

# ==========================================================================
# Targets
# ==========================================================================

tile-equivalence: $(TILE)/final.odb $(TILE_RTL) $(EQUIVALENCE_JOB)
	$(call prove,$(TILE_EQUIVALENCE),pst_tile,$(TILE_RTL),$(TILE_PARAMS),,$(TILE)/final.v,scan_out,scan_en: 0,,on)

# The top's chains leave each tile through a lockup latch. The control rule
# refuses a latch with no partner in the RTL and drops the hints, so the top
# runs with the rule off. Its flops take clk through buffers alone and have no
# clear, so the rule has no clock gate or clear to judge there.
top-equivalence: $(TOP_NETLIST_SOURCE) $(TOP_RTL) $(TOP_SRAMS) $(TILE_BUILD)/pst_tile_SS.lib $(EQUIVALENCE_JOB)
	$(call prove,$(TOP_EQUIVALENCE),pst_top,$(TOP_RTL),,$(TOP_SRAMS) $(TILE_BUILD)/pst_tile_SS.lib,$(TOP_NETLIST),scan_out,scan_en: 0,scan_in,off,$(TOP_DEFINES))

.PHONY: tile-equivalence top-equivalence
