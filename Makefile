# ============================================================================
# Makefile : builds, simulations and sign-off of Stonecrop-DCMP
# ============================================================================

include tools/tools.mk

# ============================================================================
# Settings
# ============================================================================

# Runs repeat exactly at a fixed thread count
THREADS   ?= 8

PYTHON    ?= python3
VERILATOR ?= verilator
SIGNOFF   ?= signoff

BUILD     := build
STAGE     := sh scripts/stage.sh
KIT       := $(FLOW_HOME)/platforms/asap7

# Levels, by their short names in target names
DESIGN_lane := dcmp_lane
DESIGN_top  := dcmp_top
SDC_lane    := constraints/dcmp_lane.func.sdc constraints/dcmp_lane.shift.sdc constraints/grade.tcl
SDC_top     := constraints/dcmp_top.func.sdc constraints/dcmp_top.shift.sdc \
               constraints/dcmp_top.crossings.sdc constraints/dcmp_top.unread.sdc constraints/grade.tcl

# Sources, as each level's design description lists them
design_field = $(shell $(PYTHON) -c 'import json, sys; \
    value = json.load(open(sys.argv[1]))[sys.argv[2]]; \
    value = value[sys.argv[3]] if len(sys.argv) > 3 else value; \
    print(" ".join(item.replace(" ", ",") for item in value))' $(1) $(2) $(3))

LANE_RTL   := $(call design_field,designs/dcmp_lane.json,files)
TOP_RTL    := $(call design_field,designs/dcmp_top.json,files)
BENCH      := $(call design_field,designs/dcmp_top.json,bench,files)
BENCH_RUNS := $(call design_field,designs/dcmp_top.json,bench,plusargs)

# Views of the hardened lane, which the top reads once the lane's layout
# has written them
LANE_VIEWS := $(BUILD)/dcmp_lane/views
LANE_LEF   := $(LANE_VIEWS)/dcmp_lane.lef
LANE_LIB   := $(LANE_VIEWS)/dcmp_lane_SS.lib

# ============================================================================
# Physical stages
# ============================================================================

# $(call pnr_stage,LEVEL,STAGE,SCRIPT,INPUTS,PREREQUISITES) makes the target
# LEVEL-STAGE (lane-floorplan, top-route ..). It runs SCRIPT in the router
# from the repository root with FLOW_DESIGN set to the level's design. The
# script reads INPUTS and writes build/DESIGN/STAGE.* and the stage keeps
# its log in build/DESIGN/logs/STAGE.log. The stage is redone when the
# content of SCRIPT, INPUTS, the flow's common scripts or the level's
# constraints changes.
FLOW_COMMON = $(wildcard flow/common/*.tcl)

define pnr_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(5)
	$$(STAGE) $$(BUILD)/$$(DESIGN_$(1))/$(2) $(3) $(4) $$(FLOW_COMMON) $$(SDC_$(1)) -- \
	    env FLOW_DESIGN=$$(DESIGN_$(1)) $$(call pnr_command,$(3))
endef

# What a placed level hands to the checks of CI. The flow's stages set these
# once they exist.
EARLY_lane  ?= $(BUILD)/dcmp_lane/synth.v
EARLY_top   ?= $(BUILD)/dcmp_top/synth.v
EQUIV_lane  ?= $(BUILD)/dcmp_lane/synth.v
CI_FLOW     ?= synth-lane synth-top

# The flow's stage targets, for both levels, and the hand-off views
include flow/stages.mk
include flow/views.mk

# Project checks that the sign-off command does not make
include tools/sim_checks.mk
include scripts/signoff/checks.mk
include scripts/scan/scan.mk
include scripts/xprop/xprop.mk

# ============================================================================
# Levels
# ============================================================================

.PHONY: all lane top synth-lane synth-top
all: lane top

# Each level's last stage; the flow's stages add theirs
lane: synth-lane
top: synth-top

synth-lane:
	$(STAGE) $(BUILD)/dcmp_lane/synth $(LANE_RTL) $(SDC_lane) tools/synth.tcl -- \
	    $(call synth_command,dcmp_lane,$(BUILD)/dcmp_lane,constraints/dcmp_lane.func.sdc,$(LANE_RTL),,)

# The lanes stay black boxes in the top's netlist
synth-top:
	$(STAGE) $(BUILD)/dcmp_top/synth $(TOP_RTL) $(SDC_top) tools/synth.tcl \
	    $(wildcard $(LANE_LEF) $(LANE_LIB)) -- \
	    $(call synth_command,dcmp_top,$(BUILD)/dcmp_top,constraints/dcmp_top.func.sdc,$(TOP_RTL),dcmp_lane,$(wildcard $(LANE_LEF) $(LANE_LIB)))

# ============================================================================
# Equivalence
# ============================================================================

.PHONY: equiv-lane equiv-top

equiv-lane: synth-lane
	$(STAGE) $(BUILD)/dcmp_lane/equiv $(EQUIV_lane) $(BUILD)/dcmp_lane/synth.stages $(LANE_RTL) tools/equiv.sh -- \
	    $(call equiv_command,dcmp_lane,$(EQUIV_lane),clk_core,,$(LANE_RTL))

equiv-top: synth-top
	$(STAGE) $(BUILD)/dcmp_top/equiv $(BUILD)/dcmp_top/synth.v $(BUILD)/dcmp_top/synth.stages $(TOP_RTL) tools/equiv.sh -- \
	    $(call equiv_command,dcmp_top,$(BUILD)/dcmp_top/synth.v,clk_core pclk,dcmp_lane,$(TOP_RTL))

# ============================================================================
# Simulation
# ============================================================================

SIM := $(BUILD)/sim

# The kit's SRAM model ORs a write into the old word. The run-time copies
# write the word as the macro does.
SIM_MODELS := $(SIM)/fakeram_256x128.v $(SIM)/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v \
              tb/models/INVx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v

.PHONY: sim sim-models sim-build sim-misses

sim-models:
	mkdir -p $(SIM)
	for macro in fakeram_256x128 fakeram_256x64; do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	      $(KIT)/verilog/$$macro.v > $(SIM)/$$macro.v.new; \
	  if grep -q '| (mem\[addr_in\])' $(SIM)/$$macro.v.new; then \
	    echo "the write of $$macro.v was not corrected"; exit 1; \
	  fi; \
	  cmp -s $(SIM)/$$macro.v.new $(SIM)/$$macro.v || mv $(SIM)/$$macro.v.new $(SIM)/$$macro.v; \
	  rm -f $(SIM)/$$macro.v.new; \
	done

# The project's RTL runs bind checks to the lanes' internal ports
# (DCMP_RTL_PROBES). Sign-off builds the bench without them, because a
# netlist has no such ports and its bench rules keep out of the design.
sim-build: sim-models
	$(STAGE) $(SIM)/bench $(TOP_RTL) $(BENCH) $(SIM_MODELS) -- \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -DDCMP_RTL_PROBES \
	    --x-initial unique --x-assign unique \
	    --top-module dcmp_tb --Mdir $(SIM)/obj -o dcmp_tb $(SIM_MODELS) $(TOP_RTL) $(BENCH)

# Runs that fail on the RTL and stay in the bench as listed misses
# (signoff/pending), outside the sign-off lists until the RTL is mended
BENCH_MISSES := +test=cycles

sim-misses: sim-build
	mkdir -p $(SIM)/logs
	@failed=0; \
	for run in $(BENCH_MISSES); do \
	  name=$$(echo $$run | tr -d + | tr ',=' '__'); \
	  timeout 600 $(SIM)/obj/dcmp_tb +verilator+seed+1 $$run +period_ns=1.111 > $(SIM)/logs/$$name.log 2>&1; \
	  if grep -q -E 'BENCH FAIL|%(Error|Fatal)|Assertion failed' $(SIM)/logs/$$name.log; then \
	    echo "FAIL $$run (listed miss), see $(SIM)/logs/$$name.log"; failed=1; \
	  else \
	    echo "PASS $$run"; \
	  fi; \
	done; \
	exit $$failed

# Each run as sign-off starts it, with the first clock's period last. A run
# passes when its last line, leaving out the simulator's report and the
# figures, is BENCH PASS.
sim: sim-build
	mkdir -p $(SIM)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  words=$$(echo $$run | tr , ' '); \
	  name=$$(echo $$run | tr -d + | tr ',=' '__'); \
	  log=$(SIM)/logs/$$name.log; \
	  timeout 600 $(SIM)/obj/dcmp_tb +verilator+seed+1 $$words +period_ns=1.111 > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -E '^(- |FIGURE |SIGNOFF )' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%(Error|Fatal)' $$log; then \
	    echo "PASS $$words"; \
	  else \
	    echo "FAIL $$words: $$(grep -m 1 -E 'BENCH (ERROR|FAIL)|%(Error|Fatal)' $$log), see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ============================================================================
# Reference model and test cases
# ============================================================================

.PHONY: model cases

model:
	$(PYTHON) -m model.selftest

cases:
	$(PYTHON) -m model.make_cases --workers 2

# ============================================================================
# Sign-off
# ============================================================================

CI_CHECKS ?= lock,design,bench

.PHONY: signoff signoff-ci signoff-early ci

# Whole runs, the lane first, since the top reads its views and its verdict,
# then the project's own checks on what both runs leave: clock slew, clock
# layers, skew through the hierarchy, flat timing, the timing models
# against flat timing, SLVT share, IR sum, floorplan, the scan shift and
# the four-state simulation. Every step runs
# when one before it fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews the table of sign-off figures
# (runs/signoff.csv) from both runs, after a change that moves them.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

signoff: lane top views
	@failed=0; \
	$(SIGNOFF) run signoff/dcmp_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	$(SIGNOFF) run signoff/dcmp_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	for check in checks check-floorplan scan xprop; do \
	  $(MAKE) -k $$check || { echo "FAILED: make $$check"; failed=1; }; \
	done; \
	exit $$failed

# Coverage and mutants are judged at the top, whose RTL holds every
# module, lanes included
signoff-ci:
	$(SIGNOFF) run signoff/dcmp_lane.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/dcmp_lane.ci
	$(SIGNOFF) run signoff/dcmp_top.toml --only $(CI_CHECKS),coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/dcmp_top.ci

signoff-early: synth-lane synth-top
	$(SIGNOFF) run signoff/dcmp_lane.toml --early $(EARLY_lane)
	$(SIGNOFF) run signoff/dcmp_top.toml --early $(EARLY_top)

ci: signoff-ci $(CI_FLOW) equiv-lane signoff-early
