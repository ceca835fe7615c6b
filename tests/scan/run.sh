#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Scan shift simulation of one level's stitched netlist
# ==========================================================================
# Usage: tests/scan/run.sh [-s] LEVEL [DATABASE [PARTITION_DATABASE]]
#   LEVEL is stream or top, and -s swaps two scan inputs in a copy of the netlist

set -euo pipefail

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

swap=0
if [ "${1:-}" = "-s" ]; then
  swap=1
  shift
fi
level="${1:-}"
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

case "$level" in
  stream) design=bbrx_stream ;;
  top)    design=bbrx_top ;;
  *)      fail "level must be stream or top, not '$level'" ;;
esac

database="$(realpath -s -m --relative-to="$root" "${2:-build/$level/4_place.odb}")"

# The top's partitions come from the partition database of the same stage
partition_database=""
if [ "$level" = top ]; then
  if [ -n "${3:-}" ]; then
    partition_database="$(realpath -s -m --relative-to="$root" "$3")"
  elif [[ "$database" == build/top/* ]]; then
    partition_database="build/stream/${database#build/top/}"
  else
    fail "give the partition database for $database"
  fi
fi

out="build/scan/$level"
if [ "$swap" = 1 ]; then
  out="build/scan/${level}_swap"
fi
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
threads=4

# ==========================================================================
# Inputs
# ==========================================================================

for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$database" $partition_database build/stream/reports/scan_chains.txt; do
  [ -f "$file" ] || fail "no $file"
done
if [ "$level" = top ]; then
  [ -f build/top/reports/scan_chains.txt ] || fail "no build/top/reports/scan_chains.txt"
fi
[ -d "$kit" ] || fail "no cell models at $kit"

ls -l --time-style=+%Y-%m-%d.%H:%M:%S "$database" $partition_database | awk '{print "scan:", $6, $7}'

mkdir -p "$out/cells"
start=$SECONDS

# ==========================================================================
# Netlists
# ==========================================================================

write_netlist() {
  local db="$1" name="$2" netlist="$3" report="$4"
  local swap_report=()
  if [ "$swap" = 1 ] && [ -n "$report" ]; then
    swap_report=(SCAN_SWAP_REPORT="$report")
  fi
  if ! env SCAN_DATABASE="$db" SCAN_DESIGN="$name" SCAN_NETLIST="$netlist" "${swap_report[@]}" \
      openroad -no_init -no_splash -exit -threads "$threads" tests/scan/write_netlist.tcl \
      > "$netlist.log" 2>&1; then
    tail -5 "$netlist.log"
    fail "netlist of $db not written, see $netlist.log"
  fi
  grep "^write_netlist:" "$netlist.log" || true
}

netlists=("$out/$design.v")
if [ "$level" = top ]; then
  write_netlist "$database" bbrx_top "$out/bbrx_top.v" build/top/reports/scan_chains.txt
  write_netlist "$partition_database" bbrx_stream "$out/bbrx_stream.v" ""
  netlists+=("$out/bbrx_stream.v" macros/fakeregfile_128x64.sv)
else
  write_netlist "$database" bbrx_stream "$out/bbrx_stream.v" build/stream/reports/scan_chains.txt
fi
netlist_time=$((SECONDS - start))

# ==========================================================================
# Chains against ports
# ==========================================================================

width=$(sed -nE 's/^ *input \[([0-9]+):0\] scan_in;.*/\1/p' "$out/$design.v")
[ -n "$width" ] || fail "no scan_in bus in $out/$design.v"
width=$((width + 1))

# Chain, clock and length from each report line "chain N CLOCK LENGTH FIRST LAST"
partition_chains=$(grep -c "^chain " build/stream/reports/scan_chains.txt || true)
{
  if [ "$level" = top ]; then
    awk '/^chain / {print $2, $3, $4}' build/top/reports/scan_chains.txt
    for partition in 0 1 2 3; do
      awk -v base=$((partition_chains * partition)) -v n=$partition \
        '/^chain / {clock = $3; if (clock == "rx_clk") clock = "rx_clk" n; print base + $2, clock, $4}' \
        build/stream/reports/scan_chains.txt
    done
  else
    awk '/^chain / {print $2, $3, $4}' build/stream/reports/scan_chains.txt
  fi
} | sort -n > "$out/chains.txt"

count=$(wc -l < "$out/chains.txt")
[ "$count" -eq "$width" ] || fail "$count chains in the reports for $width scan ports"
awk '$1 != NR - 1 || $3 !~ /^[0-9]+$/ {exit 1}' "$out/chains.txt" ||
  fail "chains in the reports are not 0 to $((width - 1)) with a length each"

# A scan flop left off every chain would never show in the flush
scan_flop='^ *SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL) '
flops=$(grep -cE "$scan_flop" "$out/$design.v" || true)
if [ "$level" = top ]; then
  partitions=$(grep -cE '^ *bbrx_stream ' "$out/bbrx_top.v" || true)
  flops=$((flops + partitions * $(grep -cE "$scan_flop" "$out/bbrx_stream.v" || true)))
fi
chained=$(awk '{sum += $3} END {print sum}' "$out/chains.txt")
[ "$flops" -eq "$chained" ] || fail "$flops scan flops in the netlist, $chained on chains"

plusargs=()
while read -r chain clock length; do
  plusargs+=("+length$chain=$length" "+clock$chain=$clock")
done < "$out/chains.txt"

# ==========================================================================
# Cell models
# ==========================================================================

# The kit ships RVT models only, so the LVT and SLVT models are renamed copies
kit_files=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  kit_files+=("$kit/asap7sc7p5t_$group.v")
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/asap7sc7p5t_$group.v" > "$out/cells/asap7sc7p5t_${group}_$vt.v"
    kit_files+=("$out/cells/asap7sc7p5t_${group}_$vt.v")
  done
done
kit_files+=("$kit/empty.v")
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/empty.v" > "$out/cells/empty_$vt.v"
  kit_files+=("$out/cells/empty_$vt.v")
done

# ==========================================================================
# Build and run
# ==========================================================================

build_start=$SECONDS
if ! iverilog -g2012 -o "$out/scan.vvp" -s bbrx_scan_tb -P bbrx_scan_tb.CHAINS="$width" \
    tests/scan/bbrx_scan_tb.sv tests/scan/scan_cells.v "${kit_files[@]}" "${netlists[@]}" \
    > "$out/build.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/build.log" | tail -20
  fail "build failed, see $out/build.log"
fi
build_time=$((SECONDS - build_start))

run_start=$SECONDS
status=0
timeout 3600 vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
run_time=$((SECONDS - run_start))

grep -E "^(chain|shifted|SCAN)" "$out/run.log" || true
echo "scan: $level from $database${partition_database:+ and $partition_database}, $flops flops, netlist ${netlist_time} s, build ${build_time} s, simulation ${run_time} s"
[ "$status" -eq 0 ] || fail "simulator exited with status $status, see $out/run.log"
grep -q "^SCAN PASS$" "$out/run.log" && exit 0
grep -q "^SCAN FAIL" "$out/run.log" || fail "no result in $out/run.log"
exit 1
