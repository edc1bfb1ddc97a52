# ============================================================================
# views.mk : hand-off views of both levels
# ============================================================================

VIEWS         ?= $(BUILD)/handoff
VIEWS_SCRATCH ?= $(VIEWS).scratch
RUN           ?= unrecorded
HANDOFF       := $(PYTHON) scripts/views/handoff.py

# Parasitics of each level, from the final extract stage, which prices via
# cuts as sign-off does. The kit's rules hold one corner, so every corner
# takes the same file.
VIEWS_SPEF ?= $(BUILD)/{level}/final.spef

# The build folder as the stages' content hashes name it. It differs from
# BUILD only when the views are taken from another checkout's build.
VIEWS_RECORDED_BUILD ?= $(BUILD)

# ============================================================================
# Stages that read the lane's views
# ============================================================================

# The check recomputes the content hash of each stage below with the
# handed-off copies in place of the build files they came from. A match
# shows that the top's floorplan read exactly the handed-off abstract and
# slow model, and its final timing each corner's model.
# $(call pnr_stage_record,LEVEL,STAGE,SCRIPT,INPUTS) names what pnr_stage
# hashes for that stage.
pnr_stage_record = --stage $(BUILD)/$(DESIGN_$(1))/$(2) \
    "$(strip $(3) $(4) $(FLOW_COMMON) $(SDC_$(1)))" \
    "env FLOW_DESIGN=$(DESIGN_$(1)) $(call pnr_command,$(3))"

VIEWS_STAGES = \
    $(call pnr_stage_record,top,floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_FLOORPLAN_INPUTS)) \
    $(foreach corner,$(CORNERS),--stage $(BUILD)/dcmp_top/report_$(corner) \
        "$(strip $(call top_final_inputs,$(corner)))" "$(call top_final_command,$(corner))")

VIEWS_ARGUMENTS = --build $(BUILD) --out $(VIEWS) --spef "$(VIEWS_SPEF)" \
    --recorded-build $(VIEWS_RECORDED_BUILD) --scratch $(VIEWS_SCRATCH) $(VIEWS_STAGES)

# ============================================================================
# Targets
# ============================================================================

# views builds both levels, then collects and checks. views-collect and
# views-check only read the build folder, so BUILD may name another
# checkout's build, with VIEWS outside it.
.PHONY: views views-collect views-check views-negative

VIEWS_RECIPE = $(HANDOFF) collect --build $(BUILD) --out $(VIEWS) --spef "$(VIEWS_SPEF)" --run "$(RUN)" && \
    $(HANDOFF) check $(VIEWS_ARGUMENTS)

views: lane top
	$(VIEWS_RECIPE)

views-collect:
	$(VIEWS_RECIPE)

views-check:
	$(HANDOFF) check $(VIEWS_ARGUMENTS)

# The check on copies of the views, one with a file emptied, one with the
# lane's abstract widened, one with a pin of the top's abstract moved and
# one with the top's slow model as its fast one, passes only when the
# check fails on each
views-negative:
	$(HANDOFF) negative $(VIEWS_ARGUMENTS)
