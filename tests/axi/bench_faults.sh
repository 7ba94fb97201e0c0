#!/bin/bash
# =============================================================================
# bench_faults.sh : AXI4 slave bench on the RTL and a faulty copy
# =============================================================================
# Usage: tests/axi/bench_faults.sh
# Every run must pass on the RTL as it is, and the fault below must make
# each run print BENCH FAIL.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/tb/axi_faults}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=(awready_after_wvalid data_first)
cd "$root"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# $1 build name, then the RTL files
build() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module obf_axi_slave_tb -j 4 --Mdir "$out/$name/obj" -o bench \
    "$@" sim/fakeram_256x128.sv sim/fakeram7_64x256.sv "$cell_models" tb/obf_model_pkg.sv tb/obf_axi_slave_tb.sv \
    > "$out/$name/build.log" 2>&1 \
    || { grep -m5 '%Error' "$out/$name/build.log"; echo "axi-bench-faults: $name does not build"; exit 1; }
}

# $1 build name, $2 run, $3 expected verdict (PASS or FAIL)
run() {
  local name=$1 test=$2 expected=$3 verdict
  timeout 120 "$out/$name/obj/bench" +verilator+rand+reset+1 +test="$test" +period_ns=1.111 \
    > "$out/$name/$test.log" 2>&1 || true
  verdict=$(grep -o '^BENCH [A-Z]*' "$out/$name/$test.log" | tail -1 | cut -c7-)
  echo "axi-bench-faults: $name, run $test: ${verdict:-no verdict}, expected $expected"
  if [[ $verdict != "$expected" ]]; then
    tail -5 "$out/$name/$test.log"
    exit 1
  fi
  grep -m2 '^mismatch\|^run ' "$out/$name/$test.log" || true
}

# RTL as it is
rm -rf "$out" && mkdir -p "$out"
build rtl "${rtl[@]}"
for test in "${runs[@]}"; do
  run rtl "$test" PASS
done

# Faulty copy
name=axi_master_waits_for_awready
mkdir -p "$out/$name/tree/rtl"
cp rtl/*.sv "$out/$name/tree/rtl/"
patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d "$out/$name/tree" \
  < "tests/cases/$name.patch" > "$out/$name/patch.log" \
  || { cat "$out/$name/patch.log"; echo "axi-bench-faults: $name.patch does not apply"; exit 1; }
build "$name" "${rtl[@]/#rtl\//$out/$name/tree/rtl/}"
for test in "${runs[@]}"; do
  run "$name" "$test" FAIL
done
echo "axi-bench-faults: every run passes on the RTL, and the fault fails each run"
