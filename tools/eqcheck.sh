#!/bin/bash
# =============================================================================
# eqcheck.sh : eqcheck proof of a placed netlist against its RTL
# =============================================================================
# eqcheck.sh WORK TOP NETLIST STAGES "LIBS" "CLOCKS" "CONSTANTS" "REMOVED" RTL...
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real WORK folder with its inputs in WORK/in.

set -euo pipefail

work=$(realpath -m "$1"); top=$2; netlist=$3; stages=$4
libs=$5; clocks=$6; constants=$7; removed=$8
shift 8
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$work" && mkdir -p "$work/in"
cd "$work"

# Reference: the RTL as word-level cells, less the ports that scan adds
ref_options=()
for lib in $libs; do ref_options+=(--lib "$lib"); done
for port in $removed; do ref_options+=(--remove-port "$port"); done
${SYNTH_EXE:-gatesyn} ref --top "$top" "${ref_options[@]}" -o in/ref.v "$@"

# Candidate: the netlist without those ports and without taps
strip_options=()
for port in $removed; do strip_options+=(--port "$port"); done
${PYTHON:-python3} "$here/../flow/strip_ports.py" "${strip_options[@]}" --drop-cell 'TAPCELL_\w+' "$netlist" > in/net.v
cp -r "$stages" in/stages

# Job
quote() { local out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; printf '%s' "$out"; }
constant_map=""
for pair in $constants; do constant_map+="${constant_map:+, }${pair%%=*}: ${pair#*=}"; done
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quote $libs)|" \
    -e "s|@CLOCKS@|$(quote $clocks)|" \
    -e "s|@CONSTANTS@|$constant_map|" \
    -e "s|@THREADS@|${THREADS:-8}|" \
    -e "s|@WALL@|${EQUIV_WALL_S:-3600}|" \
    "$here/eqcheck_job.yaml" > job.yaml

${EQUIV_EXE:-eqcheck} --config job.yaml
