#!/usr/bin/env bash
# Runs bench runs of respin A1 on gate-level netlists, with the kit's cell models.
#
# usage: scripts/a1_gate_bench.sh --work DIR --cases DIR --run NAME... [--bad] [--define NAME=VALUE] LABEL=NETLIST...
#
# SIMULATE_NETLIST holds the simulator's command, which is run with the shell variables files,
# top, log and plusargs set. With --bad every run must be failed by the testbench.
set -u -o pipefail
cd "$(dirname "$0")/.."
root=$PWD

work=
cases=
runs=()
netlists=()
defines=()
bad=0
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --run) runs+=("$2"); shift 2 ;;
    --bad) bad=1; shift ;;
    --define) defines+=("$2"); shift 2 ;;
    *=*) netlists+=("$1"); shift ;;
    *) echo "a1_gate_bench: unknown argument $1" >&2; exit 2 ;;
  esac
done

verdict=$([ $bad -eq 1 ] && echo "A1 GATE BENCH BAD" || echo "A1 GATE BENCH")
give_up() {
  echo "$verdict FAIL: $1"
  exit 1
}

[ -n "$work" ] && [ -n "$cases" ] || give_up "--work and --cases are needed"
[ ${#runs[@]} -gt 0 ] && [ ${#netlists[@]} -gt 0 ] || give_up "no run or no netlist given"
[ -n "${SIMULATE_NETLIST:-}" ] || give_up "SIMULATE_NETLIST names no simulator"

pdk_root=${PDK_ROOT:-/opt/pdk}
cell_models=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_models=$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog

design() {
  python3 -c 'import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1].split("."):
    value = value[int(key)] if key.isdigit() else value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$1"
}

# sources
mapfile -t bench < <(design bench.files) || give_up "design.json has no bench file list"
mapfile -t macros < <(design macros) || give_up "design.json has no macro list"
top=$(design bench.top) || give_up "design.json has no bench top"
period=$(design clocks.0.period_ns) || give_up "design.json has no clock period"
for file in "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "${bench[@]}"; do
  [ -f "$file" ] || give_up "missing $file"
done
for run in "${runs[@]}"; do
  for kind in stim expect; do
    [ -f "$cases/$run.$kind.hex" ] || give_up "no $cases/$run.$kind.hex"
  done
done

# SRAM models, quiet
mkdir -p "$work/models"
for macro in "${macros[@]}"; do
  [ -f "$sram_models/$macro.v" ] || give_up "no model for $macro in $sram_models"
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_models/$macro.v" > "$work/models/$macro.v"
  grep -q 'parameter VERBOSE = 0' "$work/models/$macro.v" || give_up "could not quieten the $macro model"
done

# The testbench reads tests/cases/NAME from the folder that it runs in, so each netlist runs in
# a folder of its own that links the A1 cases there.
passed=0
failed=0
for entry in "${netlists[@]}"; do
  label=${entry%%=*}
  netlist=${entry#*=}
  [ -f "$netlist" ] || give_up "no netlist $netlist"
  folder=$work/$label
  rm -rf "$folder"
  mkdir -p "$folder/tests/cases"
  for run in "${runs[@]}"; do
    for kind in stim expect; do
      ln -s "$(realpath "$cases/$run.$kind.hex")" "$folder/tests/cases/$run.$kind.hex"
    done
  done
  files=$(realpath "$folder")/files.f
  {
    echo "--timescale 1ns/1ps"
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    for define in "${defines[@]}"; do echo "-D$define"; done
    echo "$cell_models/primitives.v"
    echo "$cell_models/sky130_fd_sc_hd.v"
    printf '%s\n' "$(realpath "$work")"/models/*.v
    realpath "$netlist"
    for file in "${bench[@]}"; do realpath "$file"; done
  } > "$files"

  for run in "${runs[@]}"; do
    log=$(realpath "$folder")/$run.log
    plusargs="+test=$run +period_ns=$period"
    start=$(date +%s.%N)
    (cd "$folder" && eval "timeout 1800 $SIMULATE_NETLIST")
    status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f s", b - a }')
    checked=$(sed -n 's/^run .*: .* \([0-9][0-9]*\) outputs checked.*/\1/p' "$log" | tail -n 1)
    first_fail=$(grep -m 1 '^BENCH FAIL' "$log")
    # A run passes only on the bench's own verdict, with outputs compared.
    if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && [ -z "$first_fail" ] && [ "${checked:-0}" -gt 0 ]; then
      outcome=PASS
      note="$checked outputs checked"
    else
      outcome=FAIL
      note=${first_fail:-"status $status, no bench verdict, see $log"}
    fi
    # On the bad netlist only the bench's own failure counts, not a build that did not run.
    if [ $bad -eq 1 ] && [ -n "$first_fail" ]; then
      outcome=PASS
      note="rejected, $first_fail"
    elif [ $bad -eq 1 ]; then
      outcome=FAIL
      note="not rejected by the bench (status $status), see $log"
    fi
    if [ $outcome = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    printf '%s %-8s %-14s %8s  %s\n' "$outcome" "$label" "$run" "$seconds" "$note"
  done
done

if [ $failed -eq 0 ]; then
  echo "$verdict PASS: $passed of $passed runs"
  exit 0
fi
echo "$verdict FAIL: $failed of $((passed + failed)) runs"
exit 1
