#!/bin/sh
# ============================================================================
# negative.sh : each check script fails on its planted fault
# ============================================================================

set -u

cases=tests/cases/checks
work=${CHECK_WORK:-build/checks/negative}
python=${PYTHON:-python3}
scripts=scripts/signoff
mkdir -p "$work"

passed=0
failed=0

# expect CODE NAME SCRIPT ARGUMENT.. passes when the script exits with CODE:
# 1 on a bad case, 0 on its good twin, 2 where it cannot run
expect() {
  code=$1
  name=$2
  script=$3
  shift 3
  $python "$scripts/$script.py" "$@" > "$work/$name.log" 2>&1
  got=$?
  grep -E "MISS|CANNOT RUN" "$work/$name.log" | head -n 3 | sed 's/^/    /'
  if [ "$got" -eq "$code" ]; then
    echo "PASS $name (exit $got)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got, expected $code), see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# ============================================================================
# Clock slew
# ============================================================================

tree="--def $cases/clock_tree.def --sdc func=$cases/clock_tree.sdc --work $work/clock_slew"
expect 0 clock_slew_good  clock_slew $tree --spef $cases/clock_tree.spef
expect 1 clock_slew_heavy clock_slew $tree --spef $cases/clock_tree_heavy.spef
expect 2 clock_slew_no_spef clock_slew $tree --spef $cases/missing.spef

# ============================================================================
# Clock layers
# ============================================================================

layers="--sdc $cases/clock_tree.sdc --layers M5 M6 --work $work/clock_layers"
expect 0 clock_layers_good clock_layers $layers --def $cases/clock_tree.def
expect 1 clock_layers_m2   clock_layers $layers --def $cases/clock_tree_m2.def
expect 2 clock_layers_no_def clock_layers $layers --def $cases/missing.def

# ============================================================================
# Skew and timing through the hierarchy
# ============================================================================

hierarchy="--top hier_top --netlist $cases/hier_top.v --spef $cases/hier_top.spef --work $work/hierarchy"
block="hier_block=$cases/hier_block.v,$cases/hier_block.spef"
partial="hier_block=$cases/hier_block.v,$cases/hier_block_partial.spef"
expect 1 skew_late_block skew_hierarchy $hierarchy --block "$block" --sdc $cases/hier.func.sdc
expect 2 skew_no_block   skew_hierarchy $hierarchy --sdc $cases/hier.func.sdc
expect 1 flat_timing_late_block flat_timing $hierarchy --block "$block" \
    --sdc func=$cases/hier.func.sdc --sdc shift=$cases/hier.shift.sdc
expect 2 flat_timing_partial_spef flat_timing $hierarchy --block "$partial" \
    --sdc func=$cases/hier.func.sdc --corners SS

# ============================================================================
# SLVT share and IR drop
# ============================================================================

expect 0 slvt_light slvt_share $cases/slvt_light.v
expect 1 slvt_heavy slvt_share $cases/slvt_heavy.v
expect 2 slvt_no_netlist slvt_share $cases/missing.v

expect 0 ir_sum_low  ir_sum $cases/ir_lane.json $cases/ir_top_low.json
expect 1 ir_sum_high ir_sum $cases/ir_lane.json $cases/ir_top.json
expect 2 ir_sum_no_report ir_sum $cases/ir_lane.json $cases/missing.json

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
