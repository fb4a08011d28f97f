#!/usr/bin/env bash
# Unknown values at the outputs after reset
set -uo pipefail

# Read the options
# --skip-reset leaves both resets inactive, a bad input on which the check must fail.
out=${XPROP_OUT:-build/xprop}
rtl=${XPROP_RTL:-rtl}
plusargs=()
if [ "${1:-}" = "--skip-reset" ]; then
  plusargs+=(+skip_reset)
elif [ $# -gt 0 ]; then
  echo "usage: scripts/xprop_sim.sh [--skip-reset], with XPROP_OUT (default build/xprop) and XPROP_RTL (default rtl)"
  exit 2
fi

# Find the tools and the kit models
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "xprop: FAIL, $tool is not on PATH"; exit 1; }
done
kit=${PDK_ROOT:?xprop: FAIL, PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
cells=($kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v)
for file in "${models[@]}" "${cells[@]}"; do
  [ -f "$file" ] || { echo "xprop: FAIL, missing $file"; exit 1; }
done

# List the RTL as the design description gives it
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open("designs/yildun_btt.json"))["files"]))') ||
  { echo "xprop: FAIL, cannot read designs/yildun_btt.json"; exit 1; }
files=()
for file in $sources; do
  file=$rtl/${file#rtl/}
  [ -f "$file" ] || { echo "xprop: FAIL, missing $file"; exit 1; }
  files+=("$file")
done
mkdir -p "$out"
echo "xprop: compiling ${#files[@]} RTL files with Icarus ($(iverilog -V 2>&1 | head -n 1))"

# Compile
# The kit's cell file is read as a library, so only sg13g2_slgcp_1 is elaborated. Its
# specify blocks draw a 'sorry' for every ifnone, which is left out of the count.
iverilog -g2012 -DFUNCTIONAL -s yildun_btt_xprop_tb -o "$out/xprop.vvp" \
  tests/xprop/yildun_btt_xprop_tb.sv "${files[@]}" "${models[@]}" -l "${cells[0]}" -l "${cells[1]}" \
  >"$out/iverilog.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/iverilog.log" >"$out/iverilog_own.log"
errors=$(grep -c -E ': (error|assert)' "$out/iverilog_own.log")
if [ $status -ne 0 ] || [ "$errors" -gt 0 ]; then
  echo "xprop: FAIL, Icarus cannot compile the RTL ($errors errors, exit $status), see $out/iverilog.log:"
  grep -E ': (error|assert)|Abort' "$out/iverilog_own.log" | sort -u | head -n 20
  if grep -q 'Array index expressions must be constant here' "$out/iverilog_own.log"; then
    echo "xprop: Icarus rejects a loop-variable index on a packed array when a bit or part select follows it,"
    echo "xprop: as in level[i][0] or magnitude[slot][7:0]. Index the whole element instead."
  fi
  exit 1
fi
echo "xprop: compiled, $(grep -c 'sorry:' "$out/iverilog_own.log") Icarus warnings of its own"

# Simulate
echo "xprop: simulating, log in $out/xprop.log"
timeout 300 vvp -n "$out/xprop.vvp" "${plusargs[@]}" >"$out/xprop.log" 2>&1
status=$?
grep -v '^VCD info' "$out/xprop.log" | sed 's/^/  /' | head -n 40
if [ $status -ne 0 ]; then
  echo "xprop: FAIL, the simulation ended with exit $status"
  exit 1
fi
if grep -q '^ERROR' "$out/xprop.log" || ! grep -q '^XPROP PASS$' "$out/xprop.log"; then
  echo "xprop: FAIL, an output is unknown after reset or the run did not finish"
  exit 1
fi
echo "xprop: PASS, no control output is unknown after reset"
