#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck proof of a level's netlist against its RTL
# ============================================================================

set -eu

if [ $# -lt 6 ] || [ "$5" != "--" ]; then
  echo "usage: sh tools/equiv.sh DESIGN NETLIST 'CLOCKS' 'BLACK_BOXES' -- RTL.." >&2
  exit 2
fi
design=$1
netlist=$2
clocks=$3
boxes=$4
shift 5

# Libraries of the synthesis
platform=$FLOW_HOME/platforms/asap7
libs=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs="$libs $(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -n 1)"
  done
done
for macro in fakeram_256x128 fakeram_256x64; do
  libs="$libs $platform/lib/NLDM/$macro.lib"
done

# Reference
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with every input one folder down.
work=build/$design/equiv
mkdir -p "$work"
ref_words=""
for lib in $libs; do
  ref_words="$ref_words --lib $lib"
done
for box in $boxes; do
  ref_words="$ref_words --blackbox $box"
done

# A netlist with scan flops is compared with scan_en held low, and without
# the scan outputs on either side
candidate=$netlist
scan=no
if grep -q "SDF[HL]x" "$netlist"; then
  scan=yes
  ref_words="$ref_words --remove-port scan_out"
  candidate=$work/$(basename "$netlist")
  python3 - "$netlist" "$candidate" <<'END'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\s*(?=\))", "", text, count=1)
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
END
fi
"${GATESYN:-gatesyn}" ref --top "$design" $ref_words --findings "$work/ref.found" -o "$work/ref.v" "$@"

# Where the RTL leaves a value open (an x, a read past the end of an array),
# the netlist may hold any value there
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case)[[:space:]]" "$work/ref.found"; then
  golden_x=dont_care
fi

real=$(cd build && pwd -P)
netlist_real=$(cd "$(dirname "$candidate")" && pwd -P)/$(basename "$candidate")
case $netlist_real in
  "$real"/*) ;;
  *) echo "equiv.sh: the netlist must lie under build/" >&2; exit 2 ;;
esac
below() {
  echo "${1#"$real"/}"
}

job=$work/job.yaml
{
  echo "input_paths:"
  echo "  - ['$design/equiv/ref.v', '$design/equiv/ref.v.boxes']"
  echo "  - ['$(below "$netlist_real")', '$design/equiv/ref.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed "s/[^ ]*/'&'/g; s/ /, /g")]"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['$design/synth.stages']"
  echo "threads: ${THREADS:-2}"
  echo "budget_wall_s: 3600"
  echo "report_json: '$design/equiv/report.json'"
  if [ $scan = yes ]; then
    echo "constants: {scan_en: 0}"
  fi
} > "$job"

cd "$real"
"${EQCHECK:-eqcheck}" --config "$design/equiv/job.yaml"
