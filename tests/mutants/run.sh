#!/usr/bin/env bash
# Proofs for the mutants that survive the bench
#
# Usage: tests/mutants/run.sh [--bad]
# With --bad each mutant is replaced by a mutation that changes a defined output, and every mutant must then fail.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
variant=survivor
if [ "${1:-}" = "--bad" ]; then
  variant=bad
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--bad]" >&2
  exit 2
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/yildun-mutants.XXXXXX")
seconds=${PROOF_SECONDS:-1200}
jobs_max=4
echo "run.sh: $variant mutants, work folder $work, at most $seconds s per proof"

for tool in yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found" >&2
    echo "FAIL mutant 5"; echo "FAIL mutant 13"; echo "FAIL mutant 95"
    exit 1
  fi
done

# Write the mutant sources
cd "$here"
for number in 5 13 95; do
  if ! python3 mutate.py "$number" "$variant" "$work"; then
    echo "FAIL mutant $number: no mutant source"
    exit 1
  fi
done

rtl=$root/rtl
cell="$here/clock_gate_cell.sv $rtl/btt_clock_gate.sv"

# Prepare a unit for a single-clock proof
# Every clock gate must become an enable on clk, and every latch must go, or the proof would treat gated registers
# as loading in every cycle.
unit_passes() {
  cat << EOF
hierarchy -top $1
chformal -remove t:\$check a:src=*_proof.sv* %d
proc
flatten
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-none t:\$*ff* w:clk %co1:+[CLK] %d
EOF
}

# Output register of the matcher (mutant 5)
{
  echo "read_slang $cell $rtl/btt_match.sv $work/btt_match_mutant.sv $here/output_load_proof.sv --top output_load_proof"
  unit_passes output_load_proof
  echo "async2sync"
  echo "opt_clean"
  echo "chformal -lower"
  echo "sat -tempinduct -prove-asserts -set-assumes -maxsteps 2 -timeout $seconds -verify"
} > "$work/output_load.ys"

# Block outputs while the core is in reset (mutant 13, lemma)
# The SRAMs and the matcher's stall copy are cut, so that the lemma holds for any of their values, mutant or not.
{
  echo "read_slang $cell $rtl/btt_sync.sv $rtl/btt_reset_sync.sv $here/sram_boxes.sv $rtl/btt_ring.sv" \
       "$rtl/btt_window.sv $rtl/btt_select.sv $rtl/btt_lane.sv $rtl/btt_match.sv $rtl/btt_stall.sv" \
       "$rtl/btt_stall_copy.sv $rtl/btt_cfg.sv $rtl/yildun_btt.sv --top yildun_btt"
  echo "hierarchy -top yildun_btt"
  echo "chformal -remove"
  echo "proc"
  echo "flatten"
  echo "select -assert-count 7 t:btt_sram_*"
  echo "cutpoint -blackbox"
  echo "opt_clean"
  echo "formalff -declockgate"
  echo "opt_clean"
  echo "select -assert-none t:\$dlatch"
  echo "select -assert-count 1 w:u_hold_match.hold"
  echo "cutpoint w:u_hold_match.hold"
  echo "async2sync"
  echo "formalff -clk2ff"
  echo "opt_clean"
  echo "sat -seq 1 -set scan_mode 0 -set core_reset_n 0 -prove hold_upstream_next 0 -prove hold_all_next 0" \
       "-prove track0_valid 0 -prove track1_valid 0 -prove cand_head_valid 0 -timeout $seconds -verify"
} > "$work/reset_outputs.ys"

# Matcher and its stall copy (mutant 13)
{
  echo "read_slang $cell $rtl/btt_match.sv $rtl/btt_stall_copy.sv $work/btt_stall_copy_mutant.sv" \
       "$here/stall_copy_proof.sv --top stall_copy_proof"
  unit_passes stall_copy_proof
  echo "async2sync"
  echo "opt_clean"
  echo "chformal -lower"
  echo "sat -tempinduct -prove-asserts -set-assumes -maxsteps 2 -timeout $seconds -verify"
} > "$work/stall_copy.ys"

# Time flags of the station-3 window (mutant 95, lemma)
{
  echo "read_slang $cell $rtl/btt_window.sv $here/time_flag_proof.sv --top time_flag_proof"
  unit_passes time_flag_proof
  echo "async2sync"
  echo "opt_clean"
  echo "chformal -lower"
  echo "sat -seq 1 -prove-asserts -set-assumes -timeout $seconds -verify"
} > "$work/time_flags.ys"

# Look-ahead invariant of the station-3 window (mutant 95)
# The base proves every group of the invariant in the first cycle, which is in reset. Each step proves one group
# after a cycle in which every group holds, from any state, so the init value of first is dropped there.
ahead_prologue() {
  flags="w:u_window.gen_station?1?.gen_entry?*?.flags w:u_window.gen_station?1?.head_flags"
  flags="$flags w:u_window.gen_station?1?.head_next_flags"
  station0="w:u_window.gen_station?0?.data_bits w:u_window.gen_station?0?.valid_bits"
  station0="$station0 w:u_window.gen_station?0?.later_bits w:u_window.gen_station?0?.coincident_bits"
  station0="$station0 w:u_window.gen_station?0?.seed_col_* w:u_window.gen_station?0?.seed_row_*"
  unused="w:u_window.gen_station?1?.coincident_bits w:u_window.gen_station?1?.seed_col_*"
  unused="$unused w:u_window.gen_station?1?.seed_row_* w:u_window.compare_match? w:u_window.compare_seed"
  echo "read_slang $cell $rtl/btt_window.sv $here/ahead_count_proof.sv --top ahead_count_proof"
  unit_passes ahead_count_proof
  echo "select -assert-count 19 $flags"
  echo "cutpoint $flags"
  echo "cutpoint $station0 $unused"
  echo "async2sync"
  echo "opt_clean"
  echo "chformal -lower"
}

{
  ahead_prologue
  echo "sat -seq 1 -set-assumes -prove holds 7'b1111111 -timeout $seconds -verify"
} > "$work/ahead_base.ys"

for group in 0 1 2 3 4 5 6; do
  case $group in
    1) targets=$(for entry in $(seq 0 16); do echo "detail1[$entry]"; done) ;;
    4) targets=$(for entry in $(seq 0 15); do echo "detail4[$entry]"; done) ;;
    *) targets="holds[$group]" ;;
  esac
  {
    ahead_prologue
    echo "setattr -unset init w:first"
    for target in $targets; do
      echo "sat -seq 2 -set-assumes -set-at 1 holds 7'b1111111 -prove $target 1 -prove-skip 1" \
           "-timeout $seconds -verify"
    done
  } > "$work/ahead_step$group.ys"
done

# Look-ahead flag against the mutant (mutant 95)
{
  echo "read_slang $cell $rtl/btt_window.sv $work/btt_window_mutant.sv $here/window_link_proof.sv" \
       "--top window_link_proof"
  unit_passes window_link_proof
  echo "async2sync"
  echo "opt_clean"
  echo "chformal -lower"
  echo "sat -seq 1 -prove-asserts -set-assumes -timeout $seconds -verify"
} > "$work/window_link.ys"

# Run the proofs, four at a time
# The lemmas and the look-ahead invariant read no mutant, so the bad run leaves them out.
ahead="ahead_base ahead_step0 ahead_step1 ahead_step2 ahead_step3 ahead_step4 ahead_step5 ahead_step6"
proofs="output_load reset_outputs stall_copy time_flags window_link $ahead"
if [ "$variant" = bad ]; then
  proofs="output_load stall_copy window_link"
fi
for proof in $proofs; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
  echo "run.sh: starting $proof"
  (
    start=$(date +%s)
    timeout "$seconds" yosys -q -l "$work/$proof.log" -s "$work/$proof.ys" > "$work/$proof.out" 2>&1
    echo $? > "$work/$proof.rc"
    echo "run.sh: $proof ended with code $(cat "$work/$proof.rc") after $(( $(date +%s) - start )) s"
  ) &
done
wait

# Judge each proof
# A proof passes only on exit code 0 and a SUCCESS line; a failure, time-out or crash fails it.
verdict() {
  local proof=$1
  local line
  if [ "$(cat "$work/$proof.rc" 2> /dev/null)" = "0" ] && grep -q "SUCCESS!" "$work/$proof.log"; then
    line=$(grep "SUCCESS!" "$work/$proof.log" | tail -1)
    echo "run.sh: $proof proven: $line"
    return 0
  fi
  line=$(grep -hE "model found.*FAIL!|time out" "$work/$proof.log" 2> /dev/null | tail -1)
  if [ "$(cat "$work/$proof.rc" 2> /dev/null)" = "124" ]; then
    line="stopped after $seconds s"
  elif [ -z "$line" ]; then
    line=$(grep -hE "ERROR" "$work/$proof.out" 2> /dev/null | tail -1)
  fi
  echo "run.sh: $proof not proven: ${line:-no result, see $work/$proof.log}"
  return 1
}

failures=0
report() {
  local number=$1
  shift
  local proof
  local passed=1
  for proof in "$@"; do
    verdict "$proof" || passed=0
  done
  if [ "$passed" = 1 ]; then
    echo "PASS mutant $number"
  else
    echo "FAIL mutant $number"
    failures=$((failures + 1))
  fi
}

if [ "$variant" = bad ]; then
  report 5 output_load
  report 13 stall_copy
  report 95 window_link
else
  report 5 output_load
  report 13 reset_outputs stall_copy
  report 95 time_flags window_link $ahead
fi

echo "run.sh: $failures of 3 mutants failed ($variant), logs in $work"
[ "$failures" = 0 ]
