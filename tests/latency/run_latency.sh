#!/bin/bash
# =============================================================================
# run_latency.sh : build and run the lane to SRAM write latency check
# =============================================================================
# Usage: tests/latency/run_latency.sh [+limit=N]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/latency
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"
cd "$root"

# RTL in the order of the design description
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module obf_latency_tb -j 4 --Mdir "$out/obj" -o latency \
  "${rtl[@]}" sim/fakeram_256x128.sv sim/fakeram7_64x256.sv "$cell_models" \
  tests/latency/obf_latency_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m5 '%Error' "$out/build.log"; echo "latency: build failed, see $out/build.log"; exit 1; }

"$out/obj/latency" "$@" | tee "$out/run.log"
grep -q '^LATENCY PASS$' "$out/run.log"
