# ============================================================================
# copy.mk : unit test of the lane's copy half
# ============================================================================

# Run from the repository root: make -f tb/unit/copy/copy.mk
# The kit's SRAM model ORs each write into the old word, so a corrected copy
# is generated into the build directory.

ifndef FLOW_HOME
$(error FLOW_HOME must point to the installed flow, with platforms/asap7)
endif
COPY_BUILD := build/copy
COPY_SEED  ?= 1

# The lane's own default, which the line assembler gets inside the lane
LINE_CREDITS := $(shell sed -n 's/^ *parameter int LINE_CREDITS *= *\([0-9][0-9]*\).*/\1/p' rtl/dcmp_lane.sv)
ifeq ($(LINE_CREDITS),)
$(error no LINE_CREDITS default in rtl/dcmp_lane.sv)
endif

COPY_SOURCES := \
  tb/models/ICGx1_ASAP7_75t_L.v \
  $(COPY_BUILD)/fakeram_256x128.v \
  rtl/dcmp_clock_gate.sv \
  rtl/dcmp_sram_256x128.sv \
  rtl/dcmp_token_seq.sv \
  rtl/dcmp_match_copy.sv \
  rtl/dcmp_line_asm.sv \
  tb/unit/copy/tb_copy.sv

.PHONY: copy-unit copy-lint

copy-unit: $(COPY_BUILD)/obj/Vtb_copy
	$(COPY_BUILD)/obj/Vtb_copy +verilator+seed+$(COPY_SEED) +verilator+rand+reset+2

$(COPY_BUILD)/fakeram_256x128.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	mkdir -p $(COPY_BUILD)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(COPY_BUILD)/obj/Vtb_copy: $(COPY_SOURCES) rtl/dcmp_lane.sv
	verilator --binary --timing --assert -j 2 \
	  --x-assign unique --x-initial unique -GLINE_CREDITS=$(LINE_CREDITS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY \
	  --top-module tb_copy -Mdir $(COPY_BUILD)/obj $(COPY_SOURCES)

copy-lint: $(COPY_BUILD)/fakeram_256x128.v
	for module in dcmp_token_seq dcmp_match_copy dcmp_line_asm; do \
	  options=""; \
	  [ $$module = dcmp_line_asm ] && options="-GLINE_CREDITS=$(LINE_CREDITS)"; \
	  verilator --lint-only -Wall --top-module $$module $$options \
	    rtl/$$module.sv rtl/dcmp_clock_gate.sv rtl/dcmp_sram_256x128.sv \
	    tb/models/ICGx1_ASAP7_75t_L.v $(COPY_BUILD)/fakeram_256x128.v; \
	done
