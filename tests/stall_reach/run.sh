#!/usr/bin/env bash
# Stall-reach assertions on designs that each break one hold
set -euo pipefail

cd "$(dirname "$0")/../.."
here=tests/stall_reach
work=build/stall_reach
period_ns=7.142
started=$SECONDS

# Cases: patch name, bench run that stalls where the patch matters, file of the assertion that must fire
cases=(
  "lane_stage         combinations rtl/btt_lane.sv"
  "lane_table_read    combinations rtl/btt_lane.sv"
  "ring_sram_read     backpressure rtl/btt_ring.sv"
  "ring_read_side     backpressure rtl/btt_ring.sv"
  "window_seed_load   backpressure rtl/btt_window.sv"
  "select_progress    combinations rtl/btt_select.sv"
  "match_store_write  combinations rtl/btt_match.sv"
  "match_compare      backpressure rtl/btt_match.sv"
  "top_copy_inverted  backpressure rtl/yildun_btt.sv"
)

fail() {
  echo "stall_reach: ERROR, $*"
  exit 1
}

# Find the tools and the models
for tool in verilator python3 patch timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
sram=${PDK_ROOT:?stall_reach: ERROR, PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/power/sg13g2_slgcp_1.v
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "missing model $file"
done

# Read the RTL and bench lists from the design description
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/yildun_btt.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/yildun_btt.json"))["bench"]["files"]))')
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in designs/yildun_btt.json"
for file in "${rtl_files[@]}"; do
  case $file in rtl/*) ;; *) fail "$file is not under rtl/, so the copy would miss it" ;; esac
done

# Copy the RTL once and patch each copy
# One snapshot keeps every case on the same RTL while others edit rtl/.
mkdir -p "$work"
rm -rf "${work:?}/snapshot" "${work:?}/unpatched"
for entry in "${cases[@]}"; do
  read -r name _ _ <<<"$entry"
  rm -rf "${work:?}/$name"
done
mkdir -p "$work/snapshot"
cp -r rtl "$work/snapshot/rtl"
echo "stall_reach: RTL copied to $work/snapshot, ${#cases[@]} patches to apply"

names=(unpatched)
mkdir -p "$work/unpatched"
cp -r "$work/snapshot/rtl" "$work/unpatched/rtl"
for entry in "${cases[@]}"; do
  read -r name _ _ <<<"$entry"
  [ -f "$here/$name.patch" ] || fail "missing $here/$name.patch"
  mkdir -p "$work/$name"
  cp -r "$work/snapshot/rtl" "$work/$name/rtl"
  patch -p1 -s --no-backup-if-mismatch -d "$work/$name" <"$here/$name.patch" >"$work/$name/patch.log" 2>&1 ||
    fail "$name.patch does not apply to rtl/, see $work/$name/patch.log"
  names+=("$name")
done

# Build every model as the sign-off bench does
# The kit's SRAM models and the clock-gate model stand in for the macros and the cell.
build() {
  local dir=$1
  local files=()
  for file in "${rtl_files[@]}"; do
    files+=("$dir/$file")
  done
  verilator --binary --timing -Wno-fatal --top-module yildun_btt_tb -j 4 -DFUNCTIONAL \
    -Mdir "$dir/obj" -o bench "${files[@]}" "${bench_files[@]}" "${models[@]}" >"$dir/build.log" 2>&1
}

echo "stall_reach: building ${#names[@]} models with $(verilator --version | cut -d' ' -f1-2), four at a time"
declare -A pids
next=0
built=0
while [ "$built" -lt "${#names[@]}" ]; do
  while [ "$next" -lt "${#names[@]}" ] && [ "$((next - built))" -lt 4 ]; do
    build "$work/${names[$next]}" &
    pids[${names[$next]}]=$!
    next=$((next + 1))
  done
  name=${names[$built]}
  wait "${pids[$name]}" || fail "Verilator could not build $name, see $work/$name/build.log"
  built=$((built + 1))
  echo "stall_reach: built $name ($built of ${#names[@]}, $((SECONDS - started)) s)"
done

# Run one bench test into its log, and give its exit status
run_bench() {
  local dir=$1 test=$2
  local status=0
  timeout 300 "$dir/obj/bench" "+test=$test" "+period_ns=$period_ns" >"$dir/run.$test.log" 2>&1 || status=$?
  echo "exit $status"
}

# Run the unpatched design on every test the cases use
unmet=0
for test in $(printf '%s\n' "${cases[@]}" | awk '{print $2}' | sort -u); do
  result=$(run_bench "$work/unpatched" "$test")
  verdict=$(grep -m1 -E '^BENCH (PASS|FAIL)' "$work/unpatched/run.$test.log" || echo "no verdict")
  assertion=$(grep -m1 'Assertion failed' "$work/unpatched/run.$test.log" | sed -E 's/^.*%Error: //' || true)
  if [ "$verdict" = "BENCH PASS" ] && [ "$result" = "exit 0" ] && [ -z "$assertion" ]; then
    printf 'stall_reach: %-18s +test=%-12s ok, BENCH PASS as expected\n' unpatched "$test"
  else
    printf 'stall_reach: %-18s +test=%-12s UNEXPECTED, %s, %s%s\n' unpatched "$test" "$verdict" "$result" \
      "${assertion:+, $assertion}"
    unmet=$((unmet + 1))
  fi
done

# Run each patched design, which must stop on the named file's assertion
for entry in "${cases[@]}"; do
  read -r name test file <<<"$entry"
  result=$(run_bench "$work/$name" "$test")
  log=$work/$name/run.$test.log
  verdict=$(grep -m1 -E '^BENCH (PASS|FAIL)' "$log" || echo "no verdict")
  assertion=$(grep -m1 'Assertion failed' "$log" | sed -E 's/^.*%Error: //' || true)
  expected=$(basename "$file")
  if [ "$verdict" != "BENCH PASS" ] && [[ "$assertion" == *"$expected:"* ]]; then
    printf 'stall_reach: %-18s +test=%-12s ok, fails as expected: %s\n' "$name" "$test" "$assertion"
  elif [ "$verdict" = "BENCH PASS" ]; then
    printf 'stall_reach: %-18s +test=%-12s UNEXPECTED, BENCH PASS with the hold broken\n' "$name" "$test"
    unmet=$((unmet + 1))
  else
    printf 'stall_reach: %-18s +test=%-12s UNEXPECTED, %s, %s, but no assertion in %s%s\n' "$name" "$test" \
      "$verdict" "$result" "$expected" "${assertion:+ (first: $assertion)}"
    unmet=$((unmet + 1))
  fi
done

if [ "$unmet" -gt 0 ]; then
  echo "stall_reach: FAIL, $unmet expectations not met ($((SECONDS - started)) s), logs in $work"
  exit 1
fi
echo "stall_reach: PASS, the unpatched design passes and every broken hold is caught ($((SECONDS - started)) s)"
