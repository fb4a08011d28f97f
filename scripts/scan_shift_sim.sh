#!/usr/bin/env bash
# Yildun-BTT scan shift simulation
#
#   scripts/scan_shift_sim.sh [--break CHAIN] NETLIST CHAIN_LIST [WORK_DIR]
#
# NETLIST is a stitched .v or .odb, CHAIN_LIST the scan_chains.txt that the
# stitching wrote. --break ties one link of CHAIN low, which must fail.
# Exit status: 0 passed, 1 a chain failed, 2 the check could not run.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
compile_timeout=${SCAN_COMPILE_TIMEOUT:-900}
run_timeout=${SCAN_RUN_TIMEOUT:-1800}

fail_run() {
  echo "scan shift: cannot run: $*"
  exit 2
}

# Read the arguments
broken=""
if [ "${1:-}" = "--break" ]; then
  broken=${2:-}
  [[ "$broken" =~ ^[0-7]$ ]] || fail_run "--break needs a chain from 0 to 7"
  shift 2
fi
[ $# -ge 2 ] || fail_run "usage: $0 [--break CHAIN] NETLIST CHAIN_LIST [WORK_DIR]"
netlist=$(realpath -m "$1")
chain_list=$(realpath -m "$2")
work=$(realpath -m "${3:-$(dirname "$chain_list")/scan_sim}")
[ -f "$netlist" ] || fail_run "no netlist $netlist"
[ -f "$chain_list" ] || fail_run "no chain list $chain_list"
[ -n "${PDK_ROOT:-}" ] || fail_run "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail_run "no kit model $model"
done
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail_run "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Write the netlist from a database
if [[ "$netlist" == *.odb ]]; then
  command -v openroad >/dev/null || fail_run "openroad is not installed"
  echo "scan shift: writing the netlist of $netlist"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$netlist" "$work/stitched.v" > "$work/write_netlist.tcl"
  timeout 600 openroad -no_init -no_splash -exit -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail_run "write_verilog failed, see $work/write_netlist.log"
  netlist=$work/stitched.v
fi

# Read the chain lengths
mapfile -t lengths < <(awk '$1 == "chain" { print $4 }' "$chain_list")
[ ${#lengths[@]} -eq 8 ] || fail_run "$chain_list lists ${#lengths[@]} chains, not 8"
total=0
plusargs=()
for chain in "${!lengths[@]}"; do
  [[ "${lengths[$chain]}" =~ ^[1-9][0-9]*$ ]] || fail_run "chain $chain has no length in $chain_list"
  total=$((total + lengths[chain]))
  plusargs+=("+length$chain=${lengths[$chain]}")
done
echo "scan shift: chains of ${lengths[*]} flops, $total in all"

# Check that the list holds every scan flop of the netlist
flops=$(grep -cE '^ *sg13g2_sdfrbpq?_[0-9]+ ' "$netlist")
[ "$flops" -eq "$total" ] || fail_run "the netlist has $flops scan flops, the chain list $total"

# Break one link for the negative run
# The middle flop of the chain takes a constant on its scan input.
if [ -n "$broken" ]; then
  name=$(awk -v chain="$broken" '$1 == "chain" { inside = ($2 == chain); count = $4; index_ = 0; next }
    inside { if (index_++ == int(count / 2)) { gsub(/\\/, "", $1); print $1; exit } }' "$chain_list")
  [ -n "$name" ] || fail_run "no flop found in chain $broken"
  awk -v name="\\$name" '
    $1 ~ /^sg13g2_sdfrbp/ && $2 == name { inside = 1 }
    inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); edits++ }
    inside && /\);/ { inside = 0 }
    { print }
    END { if (edits != 1) exit 1 }' "$netlist" > "$work/broken.v" || fail_run "cannot find $name in $netlist"
  netlist=$work/broken.v
  echo "scan shift: chain $broken broken at $name, whose scan input is tied low"
fi

# Annotate a clock-to-output delay on every scan flop
# Icarus splits an SDF instance path at every dot, escaped or not, so each flop is
# annotated from its own scope.
for master in $(grep -oE '^ *sg13g2_sdfrbpq?_[0-9]+ ' "$netlist" | sort -u); do
  outputs="(IOPATH CLK Q (0.1) (0.1))"
  [[ "$master" == sg13g2_sdfrbp_* ]] && outputs="$outputs (IOPATH CLK Q_N (0.1) (0.1))"
  printf '(DELAYFILE\n(SDFVERSION "3.0")\n(TIMESCALE 1ns)\n(CELL (CELLTYPE "%s") (INSTANCE)\n  (DELAY (ABSOLUTE %s)))\n)\n' \
    "$master" "$outputs" > "$work/$master.sdf"
done
awk -v work="$work" '$1 ~ /^sg13g2_sdfrbpq?_[0-9]+$/ {
    printf "    $sdf_annotate(\"%s/%s.sdf\", scan_shift_tb.dut.%s );\n", work, $1, $2 }' "$netlist" > "$work/scan_sdf.vh"

# Compile
echo "scan shift: compiling $netlist with Icarus"
timeout "$compile_timeout" iverilog -g2012 -gspecify -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  "$root/tests/scan/scan_shift_tb.v" "$netlist" "${models[@]}" > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail_run "compile timed out after $compile_timeout s"
[ $status -eq 0 ] || { grep -iE 'error' "$work/compile.log" | head -5; fail_run "compile failed, see $work/compile.log"; }

# Shift
echo "scan shift: shifting, log in $work/shift.log"
timeout "$run_timeout" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/shift.log" 2>&1
status=$?
grep -E '^(chain|shifting|FAIL|scan shift|SDF)' "$work/shift.log" | head -40
[ $status -eq 124 ] && fail_run "simulation timed out after $run_timeout s"
[ $status -eq 0 ] || fail_run "vvp stopped with status $status"
grep -q 'SDF ERROR' "$work/shift.log" && fail_run "SDF annotation failed"
echo "scan shift: $(( $(date +%s) - start )) s"

# Judge
if grep -q '^FAIL' "$work/shift.log" || ! grep -q '^scan shift passed' "$work/shift.log"; then
  echo "scan shift FAILED on $netlist"
  exit 1
fi
echo "scan shift passed on $netlist"
exit 0
