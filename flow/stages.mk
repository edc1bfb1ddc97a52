# ============================================================================
# stages.mk : floorplan, grid, scan and placement stages of both levels
# ============================================================================

# Each stage reads build/LEVEL/PREVIOUS.odb and writes build/LEVEL/STAGE.odb,
# .def, .v and .figures; the settings of the level count as an input.
LANE_FLOW := flow/dcmp_lane
TOP_FLOW  := flow/dcmp_top
CORNERS   := SS TT FF

# ============================================================================
# Lane
# ============================================================================

$(eval $(call pnr_stage,lane,floorplan,$(LANE_FLOW)/floorplan.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/synth.v,synth-lane))
$(eval $(call pnr_stage,lane,pdn,$(LANE_FLOW)/pdn.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/floorplan.odb,lane-floorplan))
$(eval $(call pnr_stage,lane,scan_swap,flow/common/scan_swap.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/pdn.odb,lane-pdn))
$(eval $(call pnr_stage,lane,scan_stitch,flow/common/scan_stitch.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/scan_swap.odb,lane-scan_swap))
$(eval $(call pnr_stage,lane,place,flow/common/place.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/scan_stitch.odb,lane-scan_stitch))

# Views for the top: the abstract, and one timing model per corner, each
# written in a session of its own with that corner alone
$(eval $(call pnr_stage,lane,abstract,$(LANE_FLOW)/abstract.tcl,$(BUILD)/dcmp_lane/place.odb,lane-place))

.PHONY: lane-views $(addprefix lane-model-,$(CORNERS))
lane-views: lane-abstract $(addprefix lane-model-,$(CORNERS))

$(addprefix lane-model-,$(CORNERS)): lane-model-%: lane-place
	$(STAGE) $(BUILD)/dcmp_lane/model_$* $(LANE_FLOW)/timing_model.tcl $(BUILD)/dcmp_lane/place.odb \
	    $(FLOW_COMMON) $(SDC_lane) -- \
	    env FLOW_DESIGN=dcmp_lane FLOW_CORNERS=$* $(call pnr_command,$(LANE_FLOW)/timing_model.tcl)

# ============================================================================
# Top
# ============================================================================

TOP_LANE_VIEWS := lane-abstract lane-model-SS lane-scan_stitch

$(eval $(call pnr_stage,top,floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_FLOW)/settings.tcl $(BUILD)/dcmp_top/synth.v $(LANE_LEF) $(LANE_LIB),synth-top $(TOP_LANE_VIEWS)))
$(eval $(call pnr_stage,top,pdn,$(TOP_FLOW)/pdn.tcl,$(TOP_FLOW)/settings.tcl $(BUILD)/dcmp_top/floorplan.odb,top-floorplan))
$(eval $(call pnr_stage,top,scan_swap,flow/common/scan_swap.tcl,$(TOP_FLOW)/settings.tcl $(BUILD)/dcmp_top/pdn.odb,top-pdn))
$(eval $(call pnr_stage,top,scan_stitch,flow/common/scan_stitch.tcl,$(TOP_FLOW)/settings.tcl $(BUILD)/dcmp_top/scan_swap.odb $(BUILD)/dcmp_lane/scan_stitch.chains,top-scan_swap))
$(eval $(call pnr_stage,top,place,flow/common/place.tcl,$(TOP_FLOW)/settings.tcl $(BUILD)/dcmp_top/scan_stitch.odb,top-scan_stitch))

# ============================================================================
# Checks and pictures
# ============================================================================

# The floorplan check holds each placed level to its targets. Its negative
# run turns the lane's clock pin and one SRAM wrong, and passes only if the
# check then fails.
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-negative
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: lane-place
	$(PYTHON) scripts/check_floorplan.py --level dcmp_lane

check-floorplan-top: top-place
	$(PYTHON) scripts/check_floorplan.py --level dcmp_top --lef $(LANE_LEF)

check-floorplan-negative: lane-place
	$(PYTHON) scripts/check_floorplan.py --level dcmp_lane --negative

# Pictures of the placed levels for the documents, drawn by OpenROAD itself
OPENROAD ?= openroad

.PHONY: pictures
pictures: lane-place top-place
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/dcmp_lane/place.def FLOW_IMAGE=doc/images/dcmp_lane.png FLOW_IMAGE_WIDTH=400 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/dcmp_top/place.def FLOW_IMAGE=doc/images/dcmp_top.png FLOW_IMAGE_WIDTH=800 \
	    FLOW_EXTRA_LEF=$(LANE_LEF) $(OPENROAD) -no_init -exit flow/picture.tcl

# ============================================================================
# Levels and CI
# ============================================================================

lane: lane-place lane-views
top: top-place

EARLY_lane := $(BUILD)/dcmp_lane/place.def
EQUIV_lane := $(BUILD)/dcmp_lane/place.v
CI_FLOW    := lane-place check-floorplan-lane check-floorplan-negative
