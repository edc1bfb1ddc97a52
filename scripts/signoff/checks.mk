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

.PHONY: checks check-clock-slew check-clock-layers check-skew check-flat-timing \
        check-slvt check-ir check-scripts-negative

checks: check-clock-slew check-clock-layers check-skew check-flat-timing check-slvt check-ir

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
