#!/bin/bash
# =============================================================================
# rows_check.sh : the RTL must refuse a bank size other than 1,024 rows
# =============================================================================
# Usage: ELAB="elaboration command" tests/elab/rows_check.sh [ROWS]
# The design must elaborate as it is, and must stop with the elaboration
# check's message once a copy of the package sets ROWS_PER_BANK to ROWS.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rows=${1:-768}
out=$root/build/tb/elab
rm -rf "$out" && mkdir -p "$out/rtl"
cd "$root"

cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
elaborate=${ELAB:?give the elaboration command in ELAB}
lint() {
  $elaborate --top obf "$@" sim/fakeram_256x128.sv sim/fakeram7_64x256.sv -v "$cell_models"
}

# As it is
if ! lint "${rtl[@]}" > "$out/as_is.log" 2>&1; then
  grep -m5 '%Error' "$out/as_is.log" || true
  echo "rows-check: the design as it is does not elaborate, see $out/as_is.log"; exit 1
fi
if grep -q 'ROWS_PER_BANK is' "$out/as_is.log"; then
  echo "rows-check: the check fired at the design's own size"; exit 1
fi

# With the package changed
changed=()
for file in "${rtl[@]}"; do
  if [[ $(basename "$file") == obf_pkg.sv ]]; then
    sed -E "s/(localparam int ROWS_PER_BANK +=) *[0-9]+;/\1 $rows;/" "$file" > "$out/rtl/obf_pkg.sv"
    grep -q "ROWS_PER_BANK  = $rows;" "$out/rtl/obf_pkg.sv" \
      || { echo "rows-check: could not set ROWS_PER_BANK in the package copy"; exit 1; }
    changed+=("$out/rtl/obf_pkg.sv")
  else
    changed+=("$file")
  fi
done
if lint "${changed[@]}" > "$out/changed.log" 2>&1; then
  echo "rows-check: ROWS_PER_BANK = $rows elaborated without an error"; exit 1
fi
grep -q "ROWS_PER_BANK is $rows" "$out/changed.log" \
  || { grep -m5 '%Error' "$out/changed.log" || true
       echo "rows-check: elaboration failed at $rows, but not by the check"; exit 1; }
grep -m2 "ROWS_PER_BANK is $rows" "$out/changed.log"
echo "rows-check: 1024 elaborates, $rows is refused by the elaboration check"
