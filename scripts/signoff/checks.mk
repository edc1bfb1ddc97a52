# ============================================================================
# checks.mk : the project's own sign-off checks on the routed levels
# ============================================================================

# Each check reads what a whole sign-off run of each level leaves in
# build/signoff/LEVEL: the final layout and netlist, the parasitics of each
# corner and report.json. Run them after 'signoff run' of both levels.
CHECKS        := scripts/signoff
CHECK_THREADS ?= 3
LANE_OUT      := $(BUILD)/signoff/dcmp_lane
TOP_OUT       := $(BUILD)/signoff/dcmp_top
LANE_CORNER_LIB := $(BUILD)/dcmp_lane/views/dcmp_lane_CORNER.lib
LANE_ABSTRACT   := $(BUILD)/dcmp_lane/views/dcmp_lane.lef

# The flat reading of both levels, for skew and timing through the hierarchy
FLAT_LEVELS = --top dcmp_top --netlist $(TOP_OUT)/layout/final.v \
    --spef $(TOP_OUT)/parasitics/CORNER.spef \
    --block dcmp_lane=$(LANE_OUT)/layout/final.v,$(LANE_OUT)/parasitics/CORNER.spef

.PHONY: checks check-clock-slew check-clock-layers check-skew check-flat-timing check-models \
        check-slvt check-ir check-scripts-negative check-models-lane check-models-top \
        check-models-negative

checks: check-clock-slew check-clock-layers check-skew check-flat-timing check-models check-slvt check-ir

# ============================================================================
# Clock tree
# ============================================================================

check-clock-slew:
	$(PYTHON) $(CHECKS)/clock_slew.py --def $(LANE_OUT)/layout/final.def \
	    --spef $(LANE_OUT)/parasitics/CORNER.spef \
	    --sdc func=constraints/dcmp_lane.func.sdc --sdc shift=constraints/dcmp_lane.shift.sdc \
	    --threads $(CHECK_THREADS) --work $(BUILD)/checks/clock_slew/dcmp_lane
	$(PYTHON) $(CHECKS)/clock_slew.py --def $(TOP_OUT)/layout/final.def \
	    --spef $(TOP_OUT)/parasitics/CORNER.spef \
	    --sdc func=constraints/dcmp_top.func.sdc --sdc shift=constraints/dcmp_top.shift.sdc \
	    --lef $(LANE_ABSTRACT) --lib $(LANE_CORNER_LIB) \
	    --threads $(CHECK_THREADS) --work $(BUILD)/checks/clock_slew/dcmp_top

check-clock-layers:
	$(PYTHON) $(CHECKS)/clock_layers.py --def $(LANE_OUT)/layout/final.def --level dcmp_lane \
	    --sdc constraints/dcmp_lane.func.sdc --layers M5 M6 \
	    --threads $(CHECK_THREADS) --work $(BUILD)/checks/clock_layers
	$(PYTHON) $(CHECKS)/clock_layers.py --def $(TOP_OUT)/layout/final.def --level dcmp_top \
	    --sdc constraints/dcmp_top.func.sdc --layers M6 M7 \
	    --lef $(LANE_ABSTRACT) --lib $(LANE_CORNER_LIB) --tree-master dcmp_lane \
	    --threads $(CHECK_THREADS) --work $(BUILD)/checks/clock_layers

# ============================================================================
# Through the hierarchy
# ============================================================================

check-skew:
	STA=$(CHECK_STA) $(PYTHON) $(CHECKS)/skew_hierarchy.py $(FLAT_LEVELS) --sdc constraints/dcmp_top.func.sdc \
	    --threads $(CHECK_THREADS) --work $(BUILD)/checks/skew_hierarchy

check-flat-timing:
	STA=$(CHECK_STA) $(PYTHON) $(CHECKS)/flat_timing.py $(FLAT_LEVELS) \
	    --sdc func=constraints/dcmp_top.func.sdc --sdc shift=constraints/dcmp_top.shift.sdc \
	    --threads $(CHECK_THREADS) --work $(BUILD)/checks/flat_timing

# ============================================================================
# Timing models
# ============================================================================

# Each level's hand-off models against its netlist and parasitics read flat
LANE_MODEL = $(BUILD)/dcmp_lane/views/dcmp_lane_CORNER.lib
TOP_MODEL  = $(BUILD)/dcmp_top/views/dcmp_top_CORNER.lib
LANE_FLAT  = --top dcmp_lane --netlist $(LANE_OUT)/layout/final.v --spef $(LANE_OUT)/parasitics/CORNER.spef
LANE_MODES = func=constraints/dcmp_lane.func.sdc shift=constraints/dcmp_lane.shift.sdc
TOP_MODES  = func=constraints/dcmp_top.func.sdc shift=constraints/dcmp_top.shift.sdc

check-models: check-models-lane check-models-top

check-models-lane:
	STA=$(CHECK_STA) $(PYTHON) $(CHECKS)/model_timing.py $(LANE_FLAT) --model $(LANE_MODEL) \
	    --sdc $(LANE_MODES) --clock clk_core \
	    --threads $(CHECK_THREADS) --work $(BUILD)/checks/model_timing/dcmp_lane

check-models-top:
	STA=$(CHECK_STA) $(PYTHON) $(CHECKS)/model_timing.py $(FLAT_LEVELS) --model $(TOP_MODEL) \
	    --sdc $(TOP_MODES) \
	    --threads $(CHECK_THREADS) --work $(BUILD)/checks/model_timing/dcmp_top

# Copies of the top's slow model must fail at the planted fault: the delays
# of fill0_valid cut by a tenth (faster), the same beyond each table's first
# row and column, which only a reading with drivers reaches (tables), and the
# arcs from rst_core_n to fill0_valid deleted (unarced). The check must name
# the fault, since the top's own models miss the limit elsewhere. A missing
# model must stop the check.
MODEL_NEGATIVE := $(BUILD)/checks/model_timing/negative

check-models-negative:
	@mkdir -p $(MODEL_NEGATIVE)/faster $(MODEL_NEGATIVE)/tables $(MODEL_NEGATIVE)/unarced; failed=0; \
	$(PYTHON) $(CHECKS)/plant_model.py --model $(subst CORNER,SS,$(TOP_MODEL)) --pin fill0_valid --scale 0.9 \
	    --out $(MODEL_NEGATIVE)/faster/dcmp_top_SS.lib || exit 2; \
	$(PYTHON) $(CHECKS)/plant_model.py --model $(subst CORNER,SS,$(TOP_MODEL)) --pin fill0_valid --scale 0.9 \
	    --keep-first --out $(MODEL_NEGATIVE)/tables/dcmp_top_SS.lib || exit 2; \
	$(PYTHON) $(CHECKS)/plant_model.py --model $(subst CORNER,SS,$(TOP_MODEL)) --pin fill0_valid --related rst_core_n \
	    --delete --out $(MODEL_NEGATIVE)/unarced/dcmp_top_SS.lib || exit 2; \
	for case in faster tables unarced missing; do \
	  model=$(MODEL_NEGATIVE)/$$case/dcmp_top_CORNER.lib; expected=1; named="model ahead .*MISS.*over the limit at [^;]*fill0_valid"; \
	  if [ $$case = unarced ]; then named="arcs missing .*MISS.*rst_core_n>fill0_valid"; fi; \
	  if [ $$case = missing ]; then model=$(MODEL_NEGATIVE)/missing_CORNER.lib; expected=2; named="CANNOT RUN"; fi; \
	  STA=$(CHECK_STA) $(PYTHON) $(CHECKS)/model_timing.py $(FLAT_LEVELS) --model $$model --corners SS \
	      --sdc $(TOP_MODES) --threads $(CHECK_THREADS) --work $(MODEL_NEGATIVE)/$$case \
	      > $(MODEL_NEGATIVE)/$$case.log 2>&1; \
	  code=$$?; grep -E "$$named" $(MODEL_NEGATIVE)/$$case.log | sed 's/^/    /'; \
	  if [ $$code -eq $$expected ] && grep -q -E "$$named" $(MODEL_NEGATIVE)/$$case.log; then \
	    echo "PASS model check on a $$case model (exit $$code, names the fault)"; \
	  else echo "FAIL model check on a $$case model: exit $$code, expected $$expected with '$$named'"; failed=1; fi; \
	done; \
	exit $$failed

# ============================================================================
# Cells and supply
# ============================================================================

check-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py $(TOP_OUT)/layout/final.v $(LANE_OUT)/layout/final.v

check-ir:
	$(PYTHON) $(CHECKS)/ir_sum.py $(LANE_OUT)/report.json $(TOP_OUT)/report.json

# ============================================================================
# Negative run
# ============================================================================

# Each script on its planted fault in tests/cases/checks
check-scripts-negative:
	CHECK_WORK=$(BUILD)/checks/negative PYTHON=$(PYTHON) sh $(CHECKS)/negative.sh
