#!/usr/bin/env bash
# Proofs for the mutants that survive the bench
#
# Usage: tests/mutants/run.sh [--bad]
# With --bad each mutant is replaced by a mutation that changes a defined output, and every mutant must then fail
# with a counterexample. The bad run exits with 1 only in that case, and with 0 if any proof passes or ends without
# a result, because make mutant-proofs-bad inverts its exit code.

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

mutants="5 14 94 25 29"

# Stop a run that cannot start
# A bad run that cannot run must not look like one in which every mutant failed, so it exits with 0.
give_up() {
  local number
  echo "run.sh: $1" >&2
  for number in $mutants; do
    echo "FAIL mutant $number: not run"
  done
  if [ "$variant" = bad ]; then
    echo "run.sh: bad run not complete, so it does not count as failing"
    exit 0
  fi
  exit 1
}

work=$(mktemp -d "${TMPDIR:-/tmp}/yildun-mutants.XXXXXX") || give_up "no work folder under ${TMPDIR:-/tmp}"
seconds=${PROOF_SECONDS:-1200}
jobs_max=4
echo "run.sh: $variant mutants, work folder $work, at most $seconds s per proof"

for tool in yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    give_up "$tool not found"
  fi
done

# Write the mutant sources
cd "$here"
for number in $mutants; do
  if ! python3 mutate.py "$number" "$variant" "$work"; then
    give_up "no source for mutant $number"
  fi
done

rtl=$root/rtl
cell="$here/clock_gate_cell.sv $rtl/btt_clock_gate.sv"

# Prepare a unit for a single-clock proof
# Every clock gate must become an enable on clk, and every latch must go, or the proof would treat gated registers
# as loading in every cycle. A script that proves the asserts also checks that some are left, because sat reports
# success when it finds none.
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
  echo "read_slang $cell $rtl/btt_match.sv $work/btt_match_mutant5.sv $here/output_load_proof.sv" \
       "--top output_load_proof"
  unit_passes output_load_proof
  echo "async2sync"
  echo "opt_clean"
  echo "chformal -lower"
  echo "select -assert-min 1 t:\$assert"
  echo "sat -tempinduct -prove-asserts -set-assumes -maxsteps 2 -timeout $seconds -verify"
} > "$work/output_load.ys"

# Block outputs while the core is in reset (mutant 14, lemma)
# The SRAMs and the matcher's stall copy are cut, so that the lemma holds for any of their values, mutant or not.
{
  echo "read_slang $cell $rtl/btt_sync.sv $rtl/btt_reset_sync.sv $here/sram_boxes.sv $rtl/btt_ring.sv" \
       "$rtl/btt_align.sv $rtl/btt_window.sv $rtl/btt_select.sv $rtl/btt_lane.sv $rtl/btt_match.sv $rtl/btt_stall.sv" \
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

# Matcher and its stall copy (mutant 14)
{
  echo "read_slang $cell $rtl/btt_match.sv $rtl/btt_stall_copy.sv $work/btt_stall_copy_mutant14.sv" \
       "$here/stall_copy_proof.sv --top stall_copy_proof"
  unit_passes stall_copy_proof
  echo "async2sync"
  echo "opt_clean"
  echo "chformal -lower"
  echo "select -assert-min 1 t:\$assert"
  echo "sat -tempinduct -prove-asserts -set-assumes -maxsteps 2 -timeout $seconds -verify"
} > "$work/stall_copy.ys"

# Time flags of each window (mutants 94, 25 and 29, lemma)
# Each flag set and identity is proven on its own, because the solver is far slower on all of them at once.
for station in 1 3; do
  targets="head_agrees[0] head_agrees[1] head_agrees[2]"
  targets="$targets $(for entry in $(seq 0 16); do echo "entry_agrees[$entry]"; done)"
  {
    echo "read_slang $cell $rtl/btt_window.sv $here/time_flag_proof.sv --top time_flag_proof -G STATION=$station"
    unit_passes time_flag_proof
    echo "async2sync"
    echo "opt_clean"
    for target in $targets; do
      echo "sat -seq 1 -prove $target 1 -timeout $seconds -verify"
    done
  } > "$work/time_flags$station.ys"
done

# Look-ahead invariant of each window (mutants 94, 25 and 29)
# The base proves every group of the invariant in the first cycle, which is in reset. Each step proves one group
# after a cycle in which every group holds, from any state, so the init value of first is dropped there. The time
# flags of the window are cut, and so is the other window.
ahead_prologue() {
  local station=$1
  local window=$(( station == 1 ? 0 : 1 ))
  local other=$(( 1 - window ))
  local flags="w:u_window.gen_station?$window?.gen_entry?*?.exact w:u_window.gen_station?$window?.head_flags"
  flags="$flags w:u_window.gen_station?$window?.head_next_flags w:u_window.gen_station?$window?.head_far"
  local cut="w:u_window.gen_station?$other?.data_bits w:u_window.gen_station?$other?.valid_bits"
  cut="$cut w:u_window.gen_station?$other?.later_bits w:u_window.gen_station?$other?.coincident_bits"
  cut="$cut w:u_window.gen_station?$other?.epoch_bits w:u_window.gen_station?$other?.newest_epoch"
  cut="$cut w:u_window.gen_station?$other?.version_bits"
  cut="$cut w:u_window.gen_station?$other?.seed_col_* w:u_window.gen_station?$other?.seed_row_*"
  local unused="w:u_window.gen_station?$window?.coincident_bits w:u_window.gen_station?$window?.seed_col_*"
  unused="$unused w:u_window.gen_station?$window?.seed_row_* w:u_window.compare_match? w:u_window.compare_seed"
  echo "read_slang $cell $rtl/btt_window.sv $here/ahead_count_proof.sv --top ahead_count_proof -G STATION=$station"
  unit_passes ahead_count_proof
  echo "select -assert-count 20 $flags"
  echo "cutpoint $flags"
  echo "cutpoint $cut $unused"
  echo "async2sync"
  echo "opt_clean"
  echo "chformal -lower"
}

for station in 1 3; do
  {
    ahead_prologue $station
    echo "sat -seq 1 -set-assumes -set clk 0 -prove holds 8'b11111111 -timeout $seconds -verify"
  } > "$work/ahead${station}_base.ys"

  for group in 0 1 2 3 4 5; do
    case $group in
      1) targets=$(for entry in $(seq 0 16); do echo "detail1[$entry]"; done) ;;
      2) targets=$(for entry in $(seq 0 16); do echo "detail2[$entry]"; done) ;;
      3) targets=$(for entry in $(seq 4 16); do echo "detail3[$entry]"; done) ;;
      4) targets=$(for entry in $(seq 0 16); do echo "detail4[$entry]"; done) ;;
      *) targets="holds[$group]" ;;
    esac
    {
      ahead_prologue $station
      echo "setattr -unset init w:first"
      for target in $targets; do
        echo "sat -seq 2 -set-assumes -set clk 0 -set-at 1 holds 8'b11111111 -prove $target 1 -prove-skip 1" \
             "-timeout $seconds -verify"
      done
    } > "$work/ahead${station}_step$group.ys"
  done

  {
    ahead_prologue $station
    echo "setattr -unset init w:first"
    echo "sat -seq 1 -set-assumes -set clk 0 -set holds[5:0] 6'b111111 -prove holds[7:6] 2'b11 -timeout $seconds -verify"
  } > "$work/ahead${station}_implied.ys"
done

# Look-ahead flag against the mutant (mutant 94)
{
  echo "read_slang $cell $rtl/btt_window.sv $work/btt_window_mutant94.sv $here/window_link_proof.sv" \
       "--top window_link_proof"
  unit_passes window_link_proof
  echo "async2sync"
  echo "opt_clean"
  echo "chformal -lower"
  echo "select -assert-min 1 t:\$assert"
  echo "sat -seq 1 -prove-asserts -set-assumes -timeout $seconds -verify"
} > "$work/window_link.ys"

# Later flag of one entry against the mutant (mutants 25 and 29)
flag_link() {
  local station=$1
  local entry=$2
  local number=$3
  {
    echo "read_slang $cell $rtl/btt_window.sv $work/btt_window_mutant$number.sv $here/flag_link_proof.sv" \
         "--top flag_link_proof -G STATION=$station -G ENTRY=$entry"
    unit_passes flag_link_proof
    echo "async2sync"
    echo "opt_clean"
    echo "chformal -lower"
    echo "select -assert-min 1 t:\$assert"
    echo "sat -seq 1 -prove-asserts -set-assumes -timeout $seconds -verify"
  } > "$work/flag_link$station.ys"
}

flag_link 3 15 25
flag_link 1 10 29

# Run the proofs, four at a time
# The look-ahead steps of groups 2 to 4 and the two matcher miters take longest, so they start first. The lemmas
# and the look-ahead invariants read no mutant, so the bad run leaves them out.
proofs="ahead1_step2 ahead3_step2 ahead1_step4 ahead3_step4 ahead1_step3 ahead3_step3 stall_copy output_load"
proofs="$proofs reset_outputs time_flags1 time_flags3 window_link flag_link1 flag_link3"
for station in 1 3; do
  proofs="$proofs ahead${station}_base ahead${station}_step0 ahead${station}_step1 ahead${station}_step5"
  proofs="$proofs ahead${station}_implied"
done
if [ "$variant" = bad ]; then
  proofs="stall_copy output_load window_link flag_link1 flag_link3"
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
# A proof passes only on exit code 0 and one SUCCESS line for each sat command. A failure, time-out or crash fails it.
verdict() {
  local proof=$1
  local line
  local expected
  local found
  expected=$(grep -c "^sat " "$work/$proof.ys")
  found=$(grep -c "SUCCESS!" "$work/$proof.log" 2> /dev/null)
  if [ "$(cat "$work/$proof.rc" 2> /dev/null)" = "0" ] && [ "$found" = "$expected" ]; then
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

# Judge a bad proof
# It fails as expected only with a counterexample, so a crash or a time-out leaves the bad run incomplete.
incomplete=0
counterexample() {
  local proof=$1
  local line
  line=$(grep -hE "model found.*FAIL!" "$work/$proof.log" 2> /dev/null | tail -1)
  if [ "$(cat "$work/$proof.rc" 2> /dev/null)" = "1" ] && [ -n "$line" ]; then
    echo "run.sh: $proof has a counterexample: $line"
    return 0
  fi
  echo "run.sh: $proof gave no counterexample"
  incomplete=1
  return 1
}

failures=0
report() {
  local number=$1
  shift
  local proof
  local passed=1
  for proof in "$@"; do
    if ! verdict "$proof"; then
      passed=0
      if [ "$variant" = bad ]; then
        counterexample "$proof"
      fi
    fi
  done
  if [ "$passed" = 1 ]; then
    echo "PASS mutant $number"
  else
    echo "FAIL mutant $number"
    failures=$((failures + 1))
  fi
}

ahead1="ahead1_base ahead1_step0 ahead1_step1 ahead1_step2 ahead1_step3 ahead1_step4 ahead1_step5 ahead1_implied"
ahead3="ahead3_base ahead3_step0 ahead3_step1 ahead3_step2 ahead3_step3 ahead3_step4 ahead3_step5 ahead3_implied"
if [ "$variant" = bad ]; then
  report 5 output_load
  report 14 stall_copy
  report 94 window_link
  report 25 flag_link3
  report 29 flag_link1
else
  report 5 output_load
  report 14 reset_outputs stall_copy
  report 94 time_flags3 window_link $ahead3
  report 25 time_flags3 flag_link3 $ahead3
  report 29 time_flags1 flag_link1 $ahead1
fi

count=$(echo $mutants | wc -w)
echo "run.sh: $failures of $count mutants failed ($variant), logs in $work"
if [ "$variant" = bad ]; then
  if [ "$failures" = "$count" ] && [ "$incomplete" = 0 ]; then
    exit 1
  fi
  echo "run.sh: bad run not complete, or a bad mutant passed, so it does not count as failing"
  exit 0
fi
[ "$failures" = 0 ]
