#!/bin/sh
# ============================================================================
# run.sh : lint, build and run the lane unit test
# ============================================================================

# Usage, from the repository root: sh tb/unit/decode/run.sh [plusargs]
# for example +set=tests/cases/errors +gate=0 or +bus_error_page=2. The
# lane's idle clock gate is on unless +gate=0. With +gap=1 the pages are sent
# one at a time with idle gaps between them, and +reset_gated=1 adds a reset
# in one of the gaps (+reset_length sets its cycles, 16 by default).
set -e

BUILD=build/decode
mkdir -p "$BUILD"

# The kit's SRAM models OR each write into the old word, so corrected copies
# are made here and never committed.
for model in fakeram_256x64 fakeram_256x128; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
    "$FLOW_HOME/platforms/asap7/verilog/$model.v" > "$BUILD/$model.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/$model.v"
done

LANE_RTL="rtl/dcmp_lane.sv rtl/dcmp_fetch.sv rtl/dcmp_aligner.sv rtl/dcmp_table_build.sv
  rtl/dcmp_lit_decode.sv rtl/dcmp_tok_decode.sv rtl/dcmp_token_seq.sv
  rtl/dcmp_match_copy.sv rtl/dcmp_line_asm.sv rtl/dcmp_sram_256x64.sv
  rtl/dcmp_sram_256x128.sv rtl/dcmp_clock_gate.sv"
MODELS="tb/models/ICGx1_ASAP7_75t_L.v $BUILD/fakeram_256x64.v $BUILD/fakeram_256x128.v"

LINT=0
verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module dcmp_lane \
  tb/unit/decode/lint.vlt $LANE_RTL $MODELS || LINT=1

verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN -Wno-LATCH \
  --assert --x-assign unique --x-initial unique \
  --top-module tb_lane_decode --Mdir "$BUILD/obj" -o tb_lane_decode \
  tb/unit/decode/tb_lane_decode.sv $LANE_RTL $MODELS > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; exit 1; }

"$BUILD/obj/tb_lane_decode" +verilator+seed+1 +verilator+rand+reset+2 "$@" \
  | tee "$BUILD/run.log"
grep -q ' passed, 0 failed' "$BUILD/run.log"
if [ "$LINT" != 0 ]; then
  echo "lint: FAILED"
  exit 1
fi
