#!/bin/bash
# =============================================================================
# prove_lane_ingress.sh : lane ingress mutants proved equal or refuted
# =============================================================================
# Usage: tests/mutants/prove_lane_ingress.sh
# The surviving mutant must be proved equal to the RTL at the module's ports,
# and the reachable mutant beside it must be refuted by a counterexample.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/tb/mutants}
export TMPDIR=/tmp
cd "$root"

# $1 case name, $2 patch, $3 expected verdict of the proof (PASS or FAIL)
prove() {
  local name=$1 patch=$2 expected=$3
  local work=$out/$name
  rm -rf "$work" && mkdir -p "$work/tree/rtl"

  cp rtl/obf_lane_ingress.sv "$work/tree/rtl/"
  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d "$work/tree" < "$patch" > "$work/patch.log" \
    || { cat "$work/patch.log"; echo "prove: $patch does not apply"; exit 1; }
  sed 's/^module obf_lane_ingress$/module obf_lane_ingress_mutant/' "$work/tree/rtl/obf_lane_ingress.sv" > "$work/obf_lane_ingress_mutant.sv"
  grep -q '^module obf_lane_ingress_mutant$' "$work/obf_lane_ingress_mutant.sv" \
    || { echo "prove: could not rename the module in the mutated copy"; exit 1; }

  cp rtl/obf_pkg.sv rtl/obf_lane_ingress.sv tests/mutants/lane_ingress.sby "$work/"
  (cd "$work" && sby -f lane_ingress.sby > sby.log 2>&1) || true
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/sby.log" | tail -1)
  echo "prove: $name ($patch): $verdict, expected $expected"
  if [[ $verdict != "$expected" ]]; then
    tail -5 "$work/sby.log"
    echo "prove: $name gave ${verdict:-no verdict}, see $work/sby.log"
    exit 1
  fi
}

prove tail_marker tests/cases/mutant_tail_marker.patch PASS
prove head_marker tests/cases/mutant_head_marker.patch FAIL
grep -h 'failed assertion\|summary: engine_0' "$out"/*/sby.log
echo "prove: the tail-marker mutant equals the RTL, and the reachable head-marker mutant is refuted"
