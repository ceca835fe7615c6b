#!/usr/bin/env bash
# ==========================================================================
# mutants.sh
# Writes mutated copies of RTL modules for the equivalence runs
# ==========================================================================
# Usage: formal/mutants.sh OUT_DIR

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="${1:?output folder}"
mkdir -p "$out"

# Each copy is the module renamed with the suffix _mutant and one change,
# written as a sed expression on its source line. A change that matches
# nothing stops the run.
mutate() {
  local name="$1" module="$2" expression="$3"
  local source="$root/rtl/$module.sv"
  local target="$out/$name.sv"
  sed -e "s/^module $module\\b/module ${module}_mutant/" -e "$expression" "$source" > "$target"
  if [ "$(diff "$source" "$target" | grep -c '^>')" -lt 2 ]; then
    echo "mutants: $name changed nothing in $source" >&2
    exit 1
  fi
}

# Stream mutant 20: sig_error no longer holds between checks
mutate stream_20 bbrx_frame_sync \
  's/^        sig_error <= !check_ok;$/        sig_error <= !check_ok;\n      end else begin\n        sig_error <= 1'"'"'b0;/'

# Stream mutant 96: bit 7 of sig_group set when the signaling field ends early
mutate stream_96 bbrx_frame_sync \
  '222,223s/^              state <= SEARCH;$/              state <= SEARCH;\n              sig_group[7] <= 1'"'"'b1;/'

# Stream mutant 22, caught by the bench: frm_start set by the reset
mutate stream_22 bbrx_frame_sync \
  '401,403s/^      frm_start      <= 1'"'"'b0;$/      frm_start      <= 1'"'"'b1;/'

# Stream mutant 31: group 45 of bank 0 also written while bank 1 fills
mutate stream_31 bbrx_cw_assembler \
  's/(write_bank == 1'"'"'(k));$/((((k == 0) \&\& (g == 45)) ? 1'"'"'b0 : write_bank) == 1'"'"'(k));/'

# Stream mutant 111, caught by the bench: group 62 of bank 0 never written
mutate stream_111 bbrx_cw_assembler \
  's/(write_bank == 1'"'"'(k));$/(((k == 0) \&\& (g == 62)) ? 1'"'"'b0 : (write_bank == 1'"'"'(k)));/'

# Top mutant 27: DEGREE 5 instead of 4 for bit 116 of the rate-3/4 vote
mutate top_27 bbrx_ldpc_decoder \
  's/(5'"'"'(2 \* count) > 5'"'"'(DEGREE))/(5'"'"'(2 * count) > 5'"'"'(DEGREE ^ (((k == 1) \&\& (c == 2) \&\& (i == 32)) ? 1 : 0)))/'

# Top mutant 26, caught by the bench: the same comparison inverted
mutate top_26 bbrx_ldpc_decoder \
  's/(5'"'"'(2 \* count) > 5'"'"'(DEGREE))/((5'"'"'(2 * count) > 5'"'"'(DEGREE)) ^ ((k == 1) \&\& (c == 2) \&\& (i == 32)))/'

# Top mutant 13: phase_toggle kept through a core reset
mutate top_13 bbrx_stream_ctrl \
  's/^      phase_toggle   <= 1'"'"'b0;$/      phase_toggle   <= phase_toggle;/'

# Top mutant 100, caught by the bench: phase_toggle inverted in phase_busy
mutate top_100 bbrx_stream_ctrl \
  's/^  assign phase_busy   = (phase_toggle != ack_sync);$/  assign phase_busy   = (!phase_toggle != ack_sync);/'

# Stream mutant 103, caught by the bench: sig_group does not count
mutate stream_103 bbrx_frame_sync \
  's/^              sig_group <= sig_group + 8'"'"'d1;$/              sig_group <= sig_group + 8'"'"'d0;/'
