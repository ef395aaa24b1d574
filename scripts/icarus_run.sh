#!/usr/bin/env bash
# ==========================================================================
# icarus_run.sh  Four-state simulation of one own testbench
# ==========================================================================
# usage: scripts/icarus_run.sh TOP TESTBENCH PASS_TEXT [OUT_DIR [PLUSARG...]]
set -euo pipefail

top=$1
bench=$2
pass_text=$3
root=$(cd "$(dirname "$0")/.." && pwd)
out=${4:-$root/build/own/$top}
shift $(( $# < 4 ? $# : 4 ))
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Kit cells in the wrappers come from the kit's own models, read in place.
iverilog -g2012 -o "$out/sim.vvp" -s "$top" "$root/$bench" "$root"/rtl/*.sv "$root"/tb/models/*.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$out/compile.log" 2>&1 || { grep -v "sorry:" "$out/compile.log" | head -20; echo "FAIL $top: compile"; exit 1; }

vvp -n "$out/sim.vvp" "$@" > "$out/sim.log" 2>&1 || true
tail -3 "$out/sim.log"
if grep -q "^$pass_text" "$out/sim.log"; then
  echo "PASS $top"
else
  echo "FAIL $top"
  exit 1
fi
