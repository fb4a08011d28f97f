#!/usr/bin/env bash
# Idle against workload standard-cell power
set -uo pipefail

# Read the options
# --placed takes the placed database without parasitics, until a routed one exists.
# --idle-as-workload is a bad input: the workload window stands for idle, so the check must fail.
out=${POWER_OUT:-build/power}
database=${POWER_DB:-build/flow/6_final.odb}
spef=${POWER_SPEF-build/signoff/yildun_btt/parasitics/slow_1p08V_125C.spef}
limit_pct=15
idle_run=idle
idle_window=idle
for option in "$@"; do
  case $option in
    --placed)
      database=${POWER_DB:-build/flow/5_place.odb}
      spef=
      ;;
    --idle-as-workload)
      idle_run=workload
      idle_window=workload
      ;;
    *)
      echo "usage: scripts/idle_power.sh [--placed] [--idle-as-workload], with POWER_DB, POWER_SPEF,"
      echo "       POWER_OUT for the excerpts (default build/power) and POWER_WORK (default build/power-work)"
      exit 2
      ;;
  esac
done

fail() {
  echo "power: FAIL, $*"
  exit 1
}

# Check the inputs and tools
for tool in openroad verilator yosys python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
kit=${PDK_ROOT:?power: FAIL, PDK_ROOT is not set}/ihp-sg13g2/libs.ref
[ -f "$database" ] || fail "missing $database"
if [ -n "$spef" ]; then
  [ -f "$spef" ] || fail "missing $spef (run signoff on the routed database, or set POWER_SPEF)"
  echo "power: $database with $spef"
else
  echo "power: ESTIMATE on $database without SPEF, parasitics estimated from placement"
fi
work=${POWER_WORK:-build/power-work}
mkdir -p "$out" "$work"

# Write the netlist of the database
echo "power: writing the netlist of $database"
echo "read_db $database; write_verilog $work/netlist.v" >"$work/netlist.tcl"
openroad -no_init -no_splash -exit -threads 4 "$work/netlist.tcl" >"$work/netlist.log" 2>&1 ||
  fail "openroad could not write the netlist, see $work/netlist.log"

# Build cell models from Liberty
# The kit's Verilog flip-flops clock their UDPs through the delayed nets of their timing checks,
# which Verilator leaves undriven, so every cell but the clock gate is taken from its Liberty function.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  >"$work/cells.log" 2>&1 || fail "yosys could not read the Liberty, see $work/cells.log"

# Build the bench on the netlist
# Names that begin with an underscore are traced too, since most cells of the netlist have them.
echo "power: building the bench on the netlist with Verilator, log in $work/build.log"
sram=$kit/sg13g2_sram/verilog
verilator --binary --timing --trace --trace-underscore -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -DFUNCTIONAL --top-module yildun_btt_dump -Mdir "$work/obj" -o sim \
  tests/power/yildun_btt_dump.sv tb/yildun_btt_tb.sv "$work/netlist.v" \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$work/cells.v" tests/power/sg13g2_slgcp_1.v >"$work/build.log" 2>&1 ||
  fail "Verilator could not build the bench, see $work/build.log"

# Run the bench at its period
period=$(python3 -c 'import json; print(json.load(open("designs/yildun_btt.json"))["clocks"][0]["period_ns"])') ||
  fail "cannot read the clock period from designs/yildun_btt.json"
declare -A begin_ns end_ns
for run in $(printf '%s\n' $idle_run workload | sort -u); do
  echo "power: running +test=$run at $period ns"
  timeout 600 "$work/obj/sim" +test=$run +dump="$work/$run.vcd" +period_ns=$period >"$work/$run.log" 2>&1 ||
    fail "the $run run crashed or timed out, see $work/$run.log"
  if grep -q 'BENCH FAIL' "$work/$run.log" || [ "$(grep -v '^- ' "$work/$run.log" | tail -n 1)" != "BENCH PASS" ]; then
    fail "the $run run does not pass on the netlist, see $work/$run.log"
  fi
done

# Cut each activity to its window
for window in $(printf '%s\n' $idle_window workload | sort -u); do
  run=$([ $window = idle ] && echo idle || echo workload)
  begin=$(sed -n "s/^FIGURE ${window}_begin_ns \([0-9.]*\)$/\1/p" "$work/$run.log")
  end=$(sed -n "s/^FIGURE ${window}_end_ns \([0-9.]*\)$/\1/p" "$work/$run.log")
  [ -n "$begin" ] && [ -n "$end" ] || fail "the $run run printed no ${window}_begin_ns and ${window}_end_ns"
  python3 scripts/cut_vcd.py "$work/$run.vcd" "$work/$window.window.vcd" "$begin" "$end" || exit 1
  begin_ns[$window]=$begin
  end_ns[$window]=$end
done

# Report power in each window
declare -A power
for window in idle workload; do
  source_window=$([ $window = idle ] && echo $idle_window || echo workload)
  echo "power: report_power on the $window window (${begin_ns[$source_window]} to ${end_ns[$source_window]} ns)"
  POWER_DB=$database POWER_SPEF=$spef POWER_VCD=$work/$source_window.window.vcd POWER_SCOPE=yildun_btt_dump/bench/dut \
    POWER_REPORT=$work/$window.rpt POWER_RUN=$window \
    openroad -no_init -no_splash -exit -threads 4 scripts/idle_power.tcl >"$work/$window.power.log" 2>&1 ||
    { tail -n 5 "$work/$window.power.log"; fail "openroad could not report power, see $work/$window.power.log"; }
  grep '^power ' "$work/$window.power.log"
  power[$window]=$(sed -n "s/^standard_cell_mw $window \([0-9.e+-]*\)$/\1/p" "$work/$window.power.log")
  [ -n "${power[$window]}" ] || fail "no standard-cell figure in $work/$window.power.log"

  # Keep a short excerpt for the record, but not of a bad input
  [ $idle_window = idle ] || continue
  {
    echo "Yildun-BTT $window power, slow corner (slow_1p08V_125C)"
    echo "database $database, parasitics ${spef:-estimated from placement (no SPEF)}"
    echo "activity +test=$source_window, ${begin_ns[$source_window]} to ${end_ns[$source_window]} ns, clk at $period ns"
    echo
    cat "$work/$window.rpt"
    echo
    grep -E '^(vcd|unannotated)' "$work/$window.rpt.annotation"
  } >"$out/${window}_power.txt"
done

# Judge the ratio
ratio=$(python3 -c "print(f'{100.0 * ${power[idle]} / ${power[workload]}:.2f}')") || fail "cannot form the ratio"
echo "power: standard cells, idle ${power[idle]} mW, workload ${power[workload]} mW, ratio ${ratio}%, limit ${limit_pct}%"
[ -z "$spef" ] && echo "power: these figures are estimates: placed database, no extracted parasitics"
[ $idle_window = idle ] && echo "power: excerpts in $out/idle_power.txt and $out/workload_power.txt"
if python3 -c "import sys; sys.exit(0 if $ratio <= $limit_pct else 1)"; then
  echo "power: PASS, idle is within ${limit_pct}% of the workload"
else
  fail "idle is ${ratio}% of the workload, above ${limit_pct}%"
fi
