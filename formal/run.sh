#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Equivalence runs of the mutant survivors and their controls
# ==========================================================================
# Usage: formal/run.sh [JOB_TASK ...]   (default: every run below)

set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="${FORMAL_OUT:-build/formal}"
cd "$root"

for tool in sby yosys yosys-abc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "PROOFS FAIL: $tool not found"; exit 1; }
done
bash formal/mutants.sh "$out/src" || { echo "PROOFS FAIL: mutated copies not written"; exit 1; }

# Job, task and the verdict it must give: a survivor's run must prove
# equivalence, and a control mutant, which the bench catches, must show a
# difference
runs=(
  "frame_sync stream_20 PASS"
  "frame_sync stream_96 PASS"
  "frame_sync control_22 FAIL"
  "frame_sync control_103 FAIL"
  "assembler stream_31 PASS"
  "assembler control_111 FAIL"
  "decoder top_27 PASS"
  "decoder control_26 FAIL"
  "phase top_13 PASS"
  "phase top_13_stopped FAIL"
  "phase control_100 FAIL"
)

failed=0
summary="$out/summary.txt"
: > "$summary"
for entry in "${runs[@]}"; do
  read -r job task expected <<< "$entry"
  if [ $# -gt 0 ] && [[ " $* " != *" ${job}_${task} "* ]]; then
    continue
  fi
  log="$out/${job}_${task}.log"
  start=$(date +%s)
  timeout "${FORMAL_TIMEOUT:-3600}" sby -f -d "$out/${job}_${task}" "formal/$job.sby" "$task" > "$log" 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -n 1)
  seconds=$(( $(date +%s) - start ))
  [ -n "$verdict" ] || verdict="NONE"
  if [ "$verdict" = "$expected" ]; then
    result="ok"
  else
    result="WRONG"
    failed=1
  fi
  printf '%-12s %-16s %-5s expected %-5s %5d s  %s\n' "$job" "$task" "$verdict" "$expected" "$seconds" "$result" | tee -a "$summary"
done

if [ "$failed" -eq 0 ]; then
  echo "PROOFS PASS" | tee -a "$summary"
else
  echo "PROOFS FAIL" | tee -a "$summary"
  exit 1
fi
