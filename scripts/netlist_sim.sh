#!/usr/bin/env bash
# ==========================================================================
# netlist_sim.sh  Own testbench on the netlist of a database
# ==========================================================================
# usage: scripts/netlist_sim.sh TOP TESTBENCH PASS_TEXT DATABASE [OUT_DIR [PLUSARG...]]
set -euo pipefail

top=$1
bench=$2
pass_text=$3
database=$4
root=$(cd "$(dirname "$0")/.." && pwd)
out=${5:-$root/build/own/${top}_netlist}
shift $(( $# < 5 ? $# : 5 ))
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*.v)

[[ -s $database ]] || { echo "missing $database"; echo "FAIL $top: netlist"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# Netlist as the database holds it
NETLIST_DB=$(realpath "$database") NETLIST_OUT=$(realpath "$out") \
  openroad -exit -no_splash -threads 2 "$root/scripts/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; echo "FAIL $top: netlist"; exit 1; }
python3 "$root/scripts/netlist_views.py" --netlist-dir "$out" --out "$out" "${models[@]}" \
  || { echo "FAIL $top: views"; exit 1; }

# Kit cells from the kit's own models, read in place, and the macros from
# the project's behavioural models
iverilog -g2012 -o "$out/sim.vvp" -s "$top" "$root/$bench" "$out/sim_netlist.v" "$out/sim_cells.v" \
  "${models[@]}" "$root"/tb/models/*.sv \
  > "$out/compile.log" 2>&1 || { grep -v "sorry:" "$out/compile.log" | head -20; echo "FAIL $top: compile"; exit 1; }

start=$(date +%s)
vvp -n "$out/sim.vvp" "$@" > "$out/sim.log" 2>&1 || true
echo "simulation took $(( $(date +%s) - start )) s" >> "$out/sim.log"
tail -3 "$out/sim.log"
if grep -q "^$pass_text" "$out/sim.log"; then
  echo "PASS $top on $database"
else
  echo "FAIL $top on $database"
  exit 1
fi
