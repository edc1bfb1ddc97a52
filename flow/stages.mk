# ============================================================================
# stages.mk : physical stages of both levels, floorplan to GDS
# ============================================================================

# Each stage reads build/LEVEL/PREVIOUS.odb and writes build/LEVEL/STAGE.odb,
# .def, .v and .figures; the settings of the level count as an input.
LANE_FLOW := flow/dcmp_lane
TOP_FLOW  := flow/dcmp_top
CORNERS   := SS TT FF
OPENROAD  ?= openroad

# $(call extract_stage,LEVEL,LAYOUT,PREREQUISITES) makes LEVEL-extract_LAYOUT,
# which extracts build/DESIGN/LAYOUT.def in OpenROAD itself, with each via
# cut priced as sign-off prices it, into build/DESIGN/LAYOUT.spef. The
# kit's rules hold one corner, so the file serves every corner.
define extract_stage
.PHONY: $(1)-extract_$(2)
$(1)-extract_$(2): $(3)
	$$(STAGE) $$(BUILD)/$$(DESIGN_$(1))/extract_$(2) flow/common/extract.tcl $$(BUILD)/$$(DESIGN_$(1))/$(2).def \
	    $$(FLOW_COMMON) flow/$$(DESIGN_$(1))/settings.tcl -- \
	    env FLOW_DESIGN=$$(DESIGN_$(1)) FLOW_DEF=$$(BUILD)/$$(DESIGN_$(1))/$(2).def \
	    FLOW_SPEF=$$(BUILD)/$$(DESIGN_$(1))/$(2).spef \
	    $$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) flow/common/extract.tcl
endef

# ============================================================================
# Lane
# ============================================================================

$(eval $(call pnr_stage,lane,floorplan,$(LANE_FLOW)/floorplan.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/synth.v,synth-lane))
$(eval $(call pnr_stage,lane,pdn,$(LANE_FLOW)/pdn.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/floorplan.odb,lane-floorplan))
$(eval $(call pnr_stage,lane,scan_swap,flow/common/scan_swap.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/pdn.odb,lane-pdn))
$(eval $(call pnr_stage,lane,scan_stitch,flow/common/scan_stitch.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/scan_swap.odb,lane-scan_swap))
$(eval $(call pnr_stage,lane,place,flow/common/place.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/scan_stitch.odb,lane-scan_stitch))

# Clock tree and timing repair, global and detailed routing with fill,
# then the extracted timing of the final layout at each corner, each in a
# session of its own with that corner alone
$(eval $(call pnr_stage,lane,cts,flow/common/cts.tcl,$(LANE_FLOW)/settings.tcl $(BUILD)/dcmp_lane/place.odb,lane-place))
$(eval $(call pnr_stage,lane,route,flow/common/route.tcl,$(LANE_FLOW)/settings.tcl tools/route_hook.tcl $(BUILD)/dcmp_lane/cts.odb,lane-cts))

# The routed layout on sign-off's parasitics: slew, load and hold repair
# as a scripted ECO, then the final layout's own extraction
$(eval $(call extract_stage,lane,routed,lane-route))
$(eval $(call pnr_stage,lane,eco,flow/common/eco.tcl,$(LANE_FLOW)/settings.tcl tools/route_hook.tcl $(BUILD)/dcmp_lane/routed.odb $(BUILD)/dcmp_lane/routed.spef,lane-extract_routed))
$(eval $(call extract_stage,lane,final,lane-eco))

.PHONY: lane-report $(addprefix lane-report-,$(CORNERS))
lane-report: $(addprefix lane-report-,$(CORNERS))

$(addprefix lane-report-,$(CORNERS)): lane-report-%: lane-eco lane-extract_final
	$(STAGE) $(BUILD)/dcmp_lane/report_$* flow/common/report.tcl $(BUILD)/dcmp_lane/final.odb \
	    $(BUILD)/dcmp_lane/final.spef $(FLOW_COMMON) $(SDC_lane) -- \
	    env FLOW_DESIGN=dcmp_lane FLOW_CORNERS=$* FLOW_SPEF=$(BUILD)/dcmp_lane/final.spef \
	    $(call pnr_command,flow/common/report.tcl)

# The final layout in GDS: the routed DEF with the kit's cells merged in by
# KLayout, with the platform's layer map and the LEFs of the layout. The
# kit's SRAMs have no layout and stay as their abstracts.
KLAYOUT    ?= klayout
LANE_LEFS   = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef
LANE_GDS_IN = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: lane-gds
lane-gds: lane-eco
	$(STAGE) $(BUILD)/dcmp_lane/gds $(BUILD)/dcmp_lane/final.def -- sh -c '\
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	      --output $(BUILD)/dcmp_lane/final.lyt --lef-files $(LANE_LEFS) --reference-dir $(BUILD)/dcmp_lane && \
	  GDS_ALLOW_EMPTY="fakeram.*" $(KLAYOUT) -zz -rd design_name=dcmp_lane -rd in_def=$(BUILD)/dcmp_lane/final.def \
	      -rd in_files="$(LANE_GDS_IN)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/dcmp_lane/final.lyt \
	      -rd out_file=$(BUILD)/dcmp_lane/final.gds -r $(FLOW_HOME)/util/def2stream.py'

# Views for the top, from the final layout: the abstract, and one timing
# model per corner on that corner's extracted parasitics, each written in
# a session of its own with that corner alone
LANE_FINAL = env FLOW_INPUT=$(BUILD)/dcmp_lane/final.odb

.PHONY: lane-abstract lane-views $(addprefix lane-model-,$(CORNERS))
lane-views: lane-abstract $(addprefix lane-model-,$(CORNERS))

lane-abstract: lane-eco
	$(STAGE) $(BUILD)/dcmp_lane/abstract flow/common/abstract.tcl $(BUILD)/dcmp_lane/final.odb $(FLOW_COMMON) -- \
	    $(LANE_FINAL) FLOW_DESIGN=dcmp_lane $(call pnr_command,flow/common/abstract.tcl)

$(addprefix lane-model-,$(CORNERS)): lane-model-%: lane-extract_final
	$(STAGE) $(BUILD)/dcmp_lane/model_$* flow/common/timing_model.tcl $(BUILD)/dcmp_lane/final.odb \
	    $(BUILD)/dcmp_lane/final.spef $(FLOW_COMMON) $(SDC_lane) -- \
	    $(LANE_FINAL) FLOW_SPEF=$(BUILD)/dcmp_lane/final.spef FLOW_DESIGN=dcmp_lane FLOW_CORNERS=$* \
	    $(call pnr_command,flow/common/timing_model.tcl)

# ============================================================================
# Top
# ============================================================================

TOP_LANE_VIEWS := lane-abstract lane-model-SS lane-scan_stitch

# The floorplan's inputs are named once, since the hand-off check finds the
# lane's abstract and slow model by the content hash of this stage
TOP_FLOORPLAN_INPUTS = $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/pins.tcl $(BUILD)/dcmp_top/synth.v $(LANE_LEF) $(LANE_LIB)

$(eval $(call pnr_stage,top,floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_FLOORPLAN_INPUTS),synth-top $(TOP_LANE_VIEWS)))
$(eval $(call pnr_stage,top,pdn,$(TOP_FLOW)/pdn.tcl,$(TOP_FLOW)/settings.tcl $(BUILD)/dcmp_top/floorplan.odb,top-floorplan))
$(eval $(call pnr_stage,top,scan_swap,flow/common/scan_swap.tcl,$(TOP_FLOW)/settings.tcl $(BUILD)/dcmp_top/pdn.odb,top-pdn))
$(eval $(call pnr_stage,top,scan_stitch,flow/common/scan_stitch.tcl,$(TOP_FLOW)/settings.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pin_map.tcl $(BUILD)/dcmp_top/scan_swap.odb $(BUILD)/dcmp_lane/scan_stitch.chains,top-scan_swap))

# The top's placement adds the repair buffers that stand in a strip to it,
# ahead of legal placement
$(eval $(call pnr_stage,top,place,$(TOP_FLOW)/place.tcl,$(TOP_FLOW)/settings.tcl $(TOP_FLOW)/steps.tcl $(BUILD)/dcmp_top/scan_stitch.odb,top-scan_stitch))

# The frozen pin map, written from a routed top (TOP_PIN_MAP_SOURCE, with
# TOP_PIN_MAP_ORIGIN naming its release in the file's header). A port that
# the map lacks stops the scan stage, so after a port change the top is
# first built with pin_map set empty in its settings, which places every
# pin anew, and the map is then written from that layout.
TOP_PIN_MAP_SOURCE ?= $(BUILD)/dcmp_top/final.odb
TOP_PIN_MAP_ORIGIN ?= $(TOP_PIN_MAP_SOURCE)

.PHONY: top-pin-map
top-pin-map:
	env FLOW_INPUT=$(TOP_PIN_MAP_SOURCE) FLOW_PIN_MAP=$(TOP_FLOW)/pin_map.tcl FLOW_PIN_MAP_ORIGIN="$(TOP_PIN_MAP_ORIGIN)" \
	    $(call pnr_command,$(TOP_FLOW)/write_pin_map.tcl)

# The floorplan check's negative run on the top moves the clock pin off the
# spine and turns one lane of the north row, and passes only if the check
# then fails
.PHONY: check-floorplan-negative-top
check-floorplan-negative-top: top-place
	$(PYTHON) scripts/check_floorplan.py --level dcmp_top --lef $(LANE_LEF) --negative

# Clock tree and timing repair, then global and detailed routing with fill,
# by the lane's stages on the top's settings and steps (legal placement off
# the lane rows, the clock trunk). The tree reads the lane's slow and fast
# models, whose clock tree paths it balances against the top's own
# flip-flops.
TOP_LANE_CORNER_VIEWS := $(LANE_VIEWS)/dcmp_lane_SS.lib $(LANE_VIEWS)/dcmp_lane_FF.lib
TOP_STEPS             := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/steps.tcl

$(eval $(call pnr_stage,top,cts,flow/common/cts.tcl,$(TOP_STEPS) $(BUILD)/dcmp_top/place.odb $(TOP_LANE_CORNER_VIEWS),top-place lane-model-FF))
$(eval $(call pnr_stage,top,route,flow/common/route.tcl,$(TOP_STEPS) tools/route_hook.tcl $(BUILD)/dcmp_top/cts.odb,top-cts))
$(eval $(call extract_stage,top,routed,top-route))

# The top's clock nets are mended on sign-off's parasitics in a stage of
# their own, and extracted again, ahead of the repair of slew, load and hold
$(eval $(call pnr_stage,top,eco_clock,flow/common/eco_clock.tcl,$(TOP_STEPS) tools/route_hook.tcl $(BUILD)/dcmp_top/routed.odb $(BUILD)/dcmp_top/routed.spef,top-extract_routed))
$(eval $(call extract_stage,top,clocked,top-eco_clock))
$(eval $(call pnr_stage,top,eco,flow/common/eco.tcl,$(TOP_STEPS) tools/route_hook.tcl $(BUILD)/dcmp_top/clocked.odb $(BUILD)/dcmp_top/clocked.spef,top-extract_clocked))
$(eval $(call extract_stage,top,final,top-eco))

# The extracted timing of the final layout at each corner, each in a
# session of its own with that corner alone. $(call top_final_inputs,CORNER)
# and $(call top_final_command,CORNER) also serve the hand-off check.
top_final_inputs  = flow/common/report.tcl $(BUILD)/dcmp_top/final.odb $(BUILD)/dcmp_top/final.spef \
                    $(LANE_VIEWS)/dcmp_lane_$(1).lib $(TOP_STEPS) $(FLOW_COMMON) $(SDC_top)
top_final_command = env FLOW_DESIGN=dcmp_top FLOW_CORNERS=$(1) FLOW_SPEF=$(BUILD)/dcmp_top/final.spef \
                    $(call pnr_command,flow/common/report.tcl)

.PHONY: top-final $(addprefix top-final-,$(CORNERS))
top-final: $(addprefix top-final-,$(CORNERS))

$(addprefix top-final-,$(CORNERS)): top-final-%: top-extract_final lane-model-%
	$(STAGE) $(BUILD)/dcmp_top/report_$* $(call top_final_inputs,$*) -- $(call top_final_command,$*)

# Views of the top for chip integration, as the lane's: the abstract, and
# one timing model per corner on the final extraction with the lane's model
# of that corner, each corner in a session of its own
TOP_FINAL = env FLOW_INPUT=$(BUILD)/dcmp_top/final.odb

.PHONY: top-abstract top-views $(addprefix top-model-,$(CORNERS))
top-views: top-abstract $(addprefix top-model-,$(CORNERS))

top-abstract: top-eco
	$(STAGE) $(BUILD)/dcmp_top/abstract flow/common/abstract.tcl $(BUILD)/dcmp_top/final.odb $(LANE_LEF) $(FLOW_COMMON) -- \
	    $(TOP_FINAL) FLOW_DESIGN=dcmp_top $(call pnr_command,flow/common/abstract.tcl)

$(addprefix top-model-,$(CORNERS)): top-model-%: top-extract_final lane-model-%
	$(STAGE) $(BUILD)/dcmp_top/model_$* flow/common/timing_model.tcl $(BUILD)/dcmp_top/final.odb \
	    $(BUILD)/dcmp_top/final.spef $(LANE_VIEWS)/dcmp_lane_$*.lib $(TOP_STEPS) $(FLOW_COMMON) $(SDC_top) -- \
	    $(TOP_FINAL) FLOW_SPEF=$(BUILD)/dcmp_top/final.spef FLOW_DESIGN=dcmp_top FLOW_CORNERS=$* \
	    $(call pnr_command,flow/common/timing_model.tcl)

# The final layout in GDS, as the lane's: the routed DEF with the kit's
# cells and the lane's own layout merged in for the six lane instances. The
# lane's GDS is read without its copies of the kit's cells, and with its
# via cells renamed (lane_gds.py).
TOP_LEFS   = $(LANE_LEFS) $(LANE_LEF)
TOP_GDS_IN = $(LANE_GDS_IN) $(BUILD)/dcmp_top/lane_merge.gds

.PHONY: top-gds
top-gds: top-eco lane-gds
	$(STAGE) $(BUILD)/dcmp_top/gds $(BUILD)/dcmp_top/final.def $(BUILD)/dcmp_lane/final.gds $(LANE_LEF) \
	    $(TOP_FLOW)/lane_gds.py -- sh -c '\
	  $(KLAYOUT) -zz -rd in_file=$(BUILD)/dcmp_lane/final.gds -rd out_file=$(BUILD)/dcmp_top/lane_merge.gds \
	      -rd design_name=dcmp_lane -r $(TOP_FLOW)/lane_gds.py && \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	      --output $(BUILD)/dcmp_top/final.lyt --lef-files $(TOP_LEFS) --reference-dir $(BUILD)/dcmp_top && \
	  GDS_ALLOW_EMPTY="fakeram.*" $(KLAYOUT) -zz -rd design_name=dcmp_top -rd in_def=$(BUILD)/dcmp_top/final.def \
	      -rd in_files="$(TOP_GDS_IN)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/dcmp_top/final.lyt \
	      -rd out_file=$(BUILD)/dcmp_top/final.gds -r $(FLOW_HOME)/util/def2stream.py'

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

.PHONY: pictures
pictures: lane-place top-place
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/dcmp_lane/place.def FLOW_IMAGE=doc/images/dcmp_lane.png FLOW_IMAGE_WIDTH=400 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/dcmp_top/place.def FLOW_IMAGE=doc/images/dcmp_top.png FLOW_IMAGE_WIDTH=800 \
	    FLOW_EXTRA_LEF=$(LANE_LEF) $(OPENROAD) -no_init -exit flow/picture.tcl

# ============================================================================
# Levels and CI
# ============================================================================

lane: lane-gds lane-views
top: top-gds top-final top-views

EARLY_lane := $(BUILD)/dcmp_lane/place.def
EQUIV_lane := $(BUILD)/dcmp_lane/place.v
CI_FLOW    := lane-place check-floorplan-lane check-floorplan-negative
