#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Four-state reset simulation of the top in Icarus
# ==========================================================================
# Usage: tests/xcheck/run.sh [RESET_CYCLES]   (apb_clk cycles, default 64)

set -euo pipefail

reset_cycles="${1:-64}"
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${XCHECK_OUT:-$root/build/bench/xcheck}"
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

cd "$root"
command -v iverilog > /dev/null || { echo "XCHECK FAIL: iverilog not found"; exit 1; }
[ -f "$cell_model" ] || { echo "XCHECK FAIL: no ASAP7 cell model at $cell_model"; exit 1; }
[[ "$reset_cycles" =~ ^[0-9]+$ ]] || { echo "XCHECK FAIL: '$reset_cycles' is not a number"; exit 1; }

# Top sources as the top's design file lists them, and the SRAM model
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Elaboration of the decoder takes minutes in Icarus, so the compiled image
# is kept while no source is newer than it
sources="$files macros/fakeregfile_128x64.sv $cell_model tests/xcheck/bbrx_xcheck_tb.sv tests/xcheck/run.sh"
mkdir -p "$out"
stale=1
if [ -f "$out/xcheck.vvp" ]; then
  stale=0
  for f in $sources; do
    [ "$f" -nt "$out/xcheck.vvp" ] && stale=1
  done
fi
if [ "$stale" = 1 ]; then
  rm -f "$out/xcheck.vvp"
  if ! iverilog -g2012 -o "$out/xcheck.vvp" -s bbrx_xcheck_tb \
         $files macros/fakeregfile_128x64.sv "$cell_model" tests/xcheck/bbrx_xcheck_tb.sv \
         > "$out/build.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path" "$out/build.log" | tail -20
    echo "XCHECK FAIL: build failed, see $out/build.log"
    exit 1
  fi
fi

vvp -n "$out/xcheck.vvp" +reset_cycles="$reset_cycles" > "$out/run.log" 2>&1 || true
grep -E "^(XCHECK|.* MISS )" "$out/run.log" || true
grep -q "^XCHECK PASS$" "$out/run.log" || exit 1
