#!/usr/bin/env bash
# Builds the testbench with Verilator and runs the bench runs listed in design.json.
set -u -o pipefail
cd "$(dirname "$0")/.."

build=build/bench
pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog

design() {
  python3 -c 'import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1].split("."):
    value = value[int(key)] if key.isdigit() else value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$1"
}

give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# sources
mapfile -t rtl < <(design files) || give_up "design.json has no RTL file list"
mapfile -t bench < <(design bench.files) || give_up "design.json has no bench file list"
mapfile -t macros < <(design macros) || give_up "design.json has no macro list"
mapfile -t runs < <(design bench.plusargs) || give_up "design.json has no bench runs"
top=$(design bench.top) || give_up "design.json has no bench top"
period=$(design clocks.0.period_ns) || give_up "design.json has no clock period"
[ ${#runs[@]} -gt 0 ] || give_up "design.json lists no bench run"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || give_up "missing source $file"
done

# SRAM models, quiet
rm -rf "$build"
mkdir -p "$build/models" "$build/logs"
for macro in "${macros[@]}"; do
  [ -f "$sram_models/$macro.v" ] || give_up "no model for $macro in $sram_models"
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_models/$macro.v" > "$build/models/$macro.v"
  grep -q 'parameter VERBOSE = 0' "$build/models/$macro.v" || give_up "could not quieten the $macro model"
done
shopt -s nullglob
cells=(tb/models/*.v)
shopt -u nullglob

# build
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
    --top-module "$top" -Mdir "$build/obj" -o "$top" \
    "${rtl[@]}" "$build"/models/*.v "${cells[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  give_up "build failed, see $build/build.log"
fi
echo "built $top in $(( $(date +%s) - start )) s"

# runs
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/$top" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  # the simulator's own closing report starts with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-24s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'BENCH FAIL' "$log" || echo "exit $status, last line: $last")
    printf 'FAIL %-24s %6.2f s  %s\n' "$name" "$seconds" "$reason"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
