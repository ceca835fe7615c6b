#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Builds and runs the decode latency bench
# ==========================================================================
# Usage: tests/latency/run.sh [LIMIT_CYCLES]   (default 28, the specification's limit)

set -euo pipefail

limit="${1:-28}"
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${LATENCY_OUT:-$root/build/bench/latency}"
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

cd "$root"
command -v verilator > /dev/null || { echo "LATENCY FAIL: verilator not found"; exit 1; }
[ -f "$cell_model" ] || { echo "LATENCY FAIL: no ASAP7 cell model at $cell_model"; exit 1; }
[[ "$limit" =~ ^[0-9]+$ ]] || { echo "LATENCY FAIL: limit '$limit' is not a number"; exit 1; }

# Partition sources as the partition's design file lists them
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/bbrx_stream.json"))["files"]))')

mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       -j 4 --top-module bbrx_latency_tb -Mdir "$out/obj" \
       $files "$cell_model" tests/latency/bbrx_latency_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "LATENCY FAIL: build failed, see $out/build.log"
  exit 1
fi

"$out/obj/Vbbrx_latency_tb" +limit="$limit" > "$out/run.log" 2>&1 || true
grep -E "^(LATENCY|ERROR)" "$out/run.log" || true

# Every codeword must report, and the bench must close with its verdict
reported=$(grep -c "^LATENCY rate=" "$out/run.log" || true)
if [ "$reported" -ne 23 ]; then
  echo "LATENCY FAIL: $reported of 23 codewords reported"
  exit 1
fi
grep -q "^LATENCY PASS$" "$out/run.log" || exit 1
