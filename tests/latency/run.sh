#!/usr/bin/env bash
# Seed-to-track latency check, on the design and on a bad design that must fail it
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
here=tests/latency
out=build/latency
limit=10
mkdir -p "$out"

# Kit models for the SRAM macros and the clock gate cell
kit=${PDK_ROOT:?latency: PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/power/sg13g2_slgcp_1.v
)
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "latency: FAIL, missing model $file"; exit 1; }
done

# RTL files as the design description lists them
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/yildun_btt.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || { echo "latency: FAIL, no RTL files in designs/yildun_btt.json"; exit 1; }

# build NAME RTL_DIR: the bench on the RTL in RTL_DIR
build() {
  local name=$1 rtl=$2 files=() file
  for file in "${sources[@]}"; do
    files+=("$rtl/${file#rtl/}")
  done
  echo "latency: building $name from $rtl (${#files[@]} RTL files), log in $out/$name.build.log"
  rm -rf "$out/$name.obj"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module yildun_btt_tb -DFUNCTIONAL \
      --Mdir "$out/$name.obj" -o bench "${models[@]}" "${files[@]}" tb/yildun_btt_tb.sv \
      >"$out/$name.build.log" 2>&1; then
    echo "latency: FAIL, Verilator cannot build $name:"
    grep -E '%Error' "$out/$name.build.log" | head -n 10 || tail -n 10 "$out/$name.build.log"
    exit 1
  fi
}

# run NAME: the workload from the repository root, then print its figure and verdict
run() {
  local name=$1 status=0
  echo "latency: running $name, log in $out/$name.log"
  timeout 300 "$out/$name.obj/bench" +test=workload +period_ns=7.142 >"$out/$name.log" 2>&1 || status=$?
  grep -E '^\[[0-9]+\] probe |^FIGURE seed_to_track_cycles|^ERROR|^BENCH' "$out/$name.log" | sed 's/^/  /' | head -n 20
  echo "latency: $name exited with status $status"
}

# figure NAME: the seed-to-track figure of a run, empty when it is missing
figure() {
  grep -E '^FIGURE seed_to_track_cycles [0-9]+$' "$out/$1.log" | tail -n 1 | awk '{print $3}' || true
}

verdict() {
  grep -E '^BENCH (PASS|FAIL)$' "$out/$1.log" | tail -n 1 || true
}

failed=0

# The design: BENCH PASS and the figure within the limit
build good rtl
run good
good_figure=$(figure good)
good_verdict=$(verdict good)
if [ "$good_verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$out/good.log"; then
  echo "latency: FAIL, the design does not pass the workload (${good_verdict:-no verdict})"
  failed=1
elif [ -z "$good_figure" ]; then
  echo "latency: FAIL, the design's workload prints no FIGURE seed_to_track_cycles"
  failed=1
elif [ "$good_figure" -gt "$limit" ]; then
  echo "latency: FAIL, the design's figure $good_figure is above $limit"
  failed=1
else
  echo "latency: the design passes with seed_to_track_cycles $good_figure"
fi

# The bad design: a scratch copy of rtl/ with the patch, which must fail with the figure above the limit
echo "latency: patching a copy of rtl/ in $out/rtl with $here/track_delay.patch"
rm -rf "$out/rtl"
cp -r rtl "$out/rtl"
if ! patch -s -p1 -d "$out/rtl" <"$here/track_delay.patch"; then
  echo "latency: FAIL, $here/track_delay.patch does not apply to rtl/; refresh it"
  exit 1
fi
build bad "$out/rtl"
run bad
bad_figure=$(figure bad)
bad_verdict=$(verdict bad)
if [ "$bad_verdict" != "BENCH FAIL" ] || grep -q '^BENCH PASS' "$out/bad.log"; then
  echo "latency: FAIL, the bad design is not rejected (${bad_verdict:-no verdict})"
  failed=1
elif [ -z "$bad_figure" ]; then
  echo "latency: FAIL, the bad design fails without a FIGURE seed_to_track_cycles"
  failed=1
elif [ "$bad_figure" -le "$limit" ]; then
  echo "latency: FAIL, the bad design's figure $bad_figure is not above $limit"
  failed=1
elif ! grep -q "^ERROR .*seed_to_track_cycles $bad_figure is above the limit of $limit" "$out/bad.log"; then
  echo "latency: FAIL, the bad design fails, but not on its seed_to_track figure"
  failed=1
else
  echo "latency: the bad design fails with seed_to_track_cycles $bad_figure, above $limit"
fi

if [ $failed -ne 0 ]; then
  echo "latency: FAIL"
  exit 1
fi
echo "latency: PASS, $good_figure cycles on the design and $bad_figure on the bad design"
