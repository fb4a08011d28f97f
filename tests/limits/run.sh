#!/usr/bin/env bash
# Limit probes of the window and the time alignment
# usage: tests/limits/run.sh [CASE ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
here=tests/limits
out=build/limits
cases=(limit_far_ahead limit_seed_far_ahead limit_stall_lookahead limit_retire_gap limit_unrelated_near
  limit_unrelated_far limit_realign_late limit_realign_pushed_out limit_chain limit_store_ahead limit_quiet_outer)
[ $# -gt 0 ] && cases=("$@")
jobs=2
seconds=120

start=$(date +%s)
say() { echo "limits: [$(( $(date +%s) - start ))s] $*"; }

for tool in make python3 verilator; do
  command -v $tool >/dev/null || { say "FAIL, $tool is not on PATH"; exit 1; }
done
kit=${PDK_ROOT:?limits: PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/power/sg13g2_slgcp_1.v
)
for file in "${models[@]}"; do
  [ -f "$file" ] || { say "FAIL, missing model $file"; exit 1; }
done
mkdir -p "$out"

# Generate the cases
cases_dir=$out/cases
say "generating the probe cases into $cases_dir"
rm -rf "$cases_dir"
if ! python3 "$here/generate.py" --out "$cases_dir" >"$out/generate.log" 2>&1; then
  say "FAIL, the generator failed, see $out/generate.log"
  tail -n 5 "$out/generate.log"
  exit 1
fi
sed 's/^/  /' "$out/generate.log"

# Check that the unrelated pair is one stimulus
# Only probe.json, which holds the times before the wrap, may differ between the two folders.
if ! diff -r -x probe.json "$cases_dir/limit_unrelated_near" "$cases_dir/limit_unrelated_far" >"$out/unrelated.diff"; then
  say "FAIL, limit_unrelated_near and limit_unrelated_far differ at the ports, see $out/unrelated.diff"
  exit 1
fi
say "limit_unrelated_near and limit_unrelated_far are the same at the ports ($(ls "$cases_dir/limit_unrelated_far" | wc -l) files)"

# Build the bench as sign-off builds it, with the trace bound
build() {
  local design=designs/yildun_btt.json bench=tb/yildun_btt_tb.sv obj=$out/bench files=() file
  mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  [ ${#files[@]} -gt 0 ] || { say "FAIL, no RTL files in $design"; return 1; }
  for file in "${files[@]}" "$bench"; do
    [ -f "$file" ] || { say "FAIL, missing $file"; return 1; }
  done
  say "building the bench from $(dirname "${files[0]}") and $bench, log in $obj.build.log"
  rm -rf "$obj"
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$obj" --cc --main --exe --prefix Vbench \
      --top-module yildun_btt_tb -o bench --x-initial unique --x-assign unique --output-groups 2 \
      --output-split-cfuncs 1000 "${models[@]}" "${files[@]}" "$bench" "$here/limits_trace.sv" \
      >"$obj.build.log" 2>&1 ||
     ! make -s -C "$obj" -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >>"$obj.build.log" 2>&1; then
    say "FAIL, Verilator cannot build the bench:"
    grep -E '%Error|error:' "$obj.build.log" | head -n 10
    return 1
  fi
}

failed=0
results=()
build || exit 1
for name in "${cases[@]}"; do
  log=$out/$name.log
  say "running $name, log in $log"
  status=0
  timeout $seconds "$out/bench/bench" +verilator+seed+1 +test=$name +cases=$cases_dir +period_ns=7.142 \
    >"$log" 2>&1 || status=$?
  if [ $status -ne 0 ]; then
    say "the bench exited with status $status"
  fi
  python3 "$here/check.py" "$cases_dir/$name" "$log" >"$log.check" 2>&1
  check=$?
  sed 's/^/  /' "$log.check"
  summary=$(grep '^summary: ' "$log.check" | tail -n 1)
  if [ $status -eq 0 ] && [ $check -eq 0 ]; then
    results+=("PASS $name: ${summary#summary: }")
  else
    [ $check -eq 2 ] && summary="summary: the run could not be read (bench status $status)"
    results+=("FAIL $name: ${summary#summary: }")
    failed=1
  fi
done

say "done"
for line in "${results[@]}"; do
  echo "$line"
done
if [ $failed -ne 0 ]; then
  echo "limits: FAIL"
  exit 1
fi
echo "limits: PASS"
