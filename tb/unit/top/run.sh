#!/bin/sh
# ============================================================================
# run.sh : build and run the top-level unit tests with Verilator
# ============================================================================
# Run from the repository root: sh tb/unit/top/run.sh [test ...]

set -e

build=build/top/unit
tests=${*:-"tb_concentrator tb_apb_regs tb_top tb_top_6"}
status=0
cells="tb/models/INVx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v"

mkdir -p "$build"

# Line credits, as the design's defaults set them
top_credits=$(sed -n 's/^ *parameter int LINE_CREDITS *= *\([0-9][0-9]*\).*/\1/p' rtl/dcmp_top.sv)
lane_credits=$(sed -n 's/^ *parameter int LINE_CREDITS *= *\([0-9][0-9]*\).*/\1/p' rtl/dcmp_lane.sv)
if [ -z "$top_credits" ] || [ -z "$lane_credits" ]; then
  echo "FAIL: no LINE_CREDITS default in rtl/dcmp_top.sv or rtl/dcmp_lane.sv"
  exit 1
fi

for test in $tests; do
  top=$test
  options=""
  case $test in
    tb_concentrator)
      options="-GLINE_CREDITS=$top_credits"
      sources="rtl/dcmp_concentrator.sv" ;;
    tb_apb_regs)
      sources="rtl/dcmp_apb_regs.sv rtl/dcmp_sync.sv rtl/dcmp_reset_sync.sv $cells" ;;
    tb_top|tb_top_6)
      # The lane model stands in for dcmp_lane, with the lane's own default
      # of LINE_CREDITS, since the top places its lanes without overrides
      top=tb_top
      options="+define+LANE_LINE_CREDITS=$lane_credits"
      [ "$test" = tb_top_6 ] && options="$options -GLANES=6"
      sources="tb/unit/top/tb_top_pkg.sv tb/unit/top/lane_model.sv
               rtl/dcmp_top.sv rtl/dcmp_dispatch.sv rtl/dcmp_axi_read.sv
               rtl/dcmp_concentrator.sv rtl/dcmp_apb_regs.sv
               rtl/dcmp_sync.sv rtl/dcmp_reset_sync.sv $cells" ;;
    *) echo "unknown test $test"; exit 2 ;;
  esac
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $options \
    --top-module "$top" --Mdir "$build/$test" -o "$test" \
    $sources tb/unit/top/"$top".sv > "$build/$test.build.log" 2>&1 \
    || { echo "FAIL $test: build, see $build/$test.build.log"; status=1; continue; }
  "$build/$test/$test" | tee "$build/$test.log"
  grep -q "^PASS $top" "$build/$test.log" || status=1
done

exit $status
