#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Builds and runs the CRC_ERRORS carry bench
# ==========================================================================
# Usage: tests/counters/run.sh [FRAMES]   (default 65536, past the carry)

set -euo pipefail

frames="${1:-65536}"
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${COUNTER_OUT:-$root/build/bench/counters}"
cell_model="$root/tests/models/ICGx1_ASAP7_75t_R.sv"

cd "$root"
command -v verilator > /dev/null || { echo "COUNTER FAIL: verilator not found"; exit 1; }
[[ "$frames" =~ ^[0-9]+$ ]] || { echo "COUNTER FAIL: frame count '$frames' is not a number"; exit 1; }

# Top sources as the top's design file lists them, unless a mutated set is given
files="${COUNTER_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}"

mkdir -p "$out"
if ! verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       -j 2 --top-module bbrx_counter_tb -Mdir "$out/obj" -CFLAGS -O2 \
       $files macros/fakeregfile_128x64.sv "$cell_model" tests/counters/bbrx_counter_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "COUNTER FAIL: build failed, see $out/build.log"
  exit 1
fi

"$out/obj/Vbbrx_counter_tb" +frames="$frames" ${COUNTER_ARGS:-} > "$out/run_$frames.log" 2>&1 || true
grep -E "(ERROR|CRC_ERRORS|FRAMES|time-out)" "$out/run_$frames.log" || true
tail -n 3 "$out/run_$frames.log"
grep -q "^COUNTER PASS$" "$out/run_$frames.log"
