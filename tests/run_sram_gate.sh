#!/usr/bin/env bash
# Runs tests/sram_gate_tb.sv on the SRAM wrappers; with --bad, on copies whose port clocks stop
# right after an access, which the bench must reject.
set -u -o pipefail
cd "$(dirname "$0")/.."

work=build/checks/sram_gate
bad=0
[ "${1:-}" = "--bad" ] && { bad=1; work=$work-bad; }
pdk_root=${PDK_ROOT:-/opt/pdk}
models=$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog
rm -rf "$work" && mkdir -p "$work/rtl"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  [ -f "$models/$macro.v" ] || { echo "SRAM GATE FAIL: no model of $macro"; exit 1; }
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$models/$macro.v" > "$work/$macro.v"
done
for wrapper in wc_sram_512x32 wc_sram_1024x8; do
  cp "rtl/$wrapper.sv" "$work/rtl/"
  if [ $bad -eq 1 ]; then
    sed -i 's/ || port\([01]\)_close//' "$work/rtl/$wrapper.sv"
    if cmp -s "rtl/$wrapper.sv" "$work/rtl/$wrapper.sv"; then
      echo "SRAM GATE FAIL: the bad copy of $wrapper is unchanged"
      exit 1
    fi
  fi
done

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module sram_gate_tb \
    -Mdir "$work/obj" rtl/wc_clock_gate.sv "$work"/rtl/*.sv "$work"/*.v tb/models/*.v tests/sram_gate_tb.sv \
    > "$work/build.log" 2>&1; then
  grep -m 10 '%Error' "$work/build.log"
  echo "SRAM GATE FAIL: the bench did not build, see $work/build.log"
  exit 1
fi
timeout 120 "$work/obj/Vsram_gate_tb" > "$work/run.log" 2>&1
status=$?
result=$(grep -m 1 '^SRAM GATE \(PASS\|FAIL:\)' "$work/run.log")
grep -m 4 '^SRAM GATE FAIL ' "$work/run.log"
if [ $bad -eq 1 ]; then
  if [ "${result#SRAM GATE FAIL}" != "$result" ]; then
    echo "SRAM GATE BAD PASS: the bench rejects port clocks that stop after an access"
    exit 0
  fi
  echo "SRAM GATE BAD FAIL: the bench accepted the bad wrappers (status $status: ${result:-no verdict})"
  exit 1
fi
[ $status -eq 0 ] && [ "$result" = "SRAM GATE PASS" ] && { echo "$result"; exit 0; }
echo "${result:-SRAM GATE FAIL: no verdict, status $status, see $work/run.log}"
exit 1
