#!/usr/bin/env bash
# Runs the testbench on respin A1, with its own runs and every A0 stimulus against the A1 model.
set -u -o pipefail
cd "$(dirname "$0")/.."
root=$PWD

work=$root/build/a1_bench
tree=$work/tree
fresh=$tree/tests/cases/a1
pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog

passed=0
failed=0

give_up() {
  echo "$1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

result() {
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  printf '%s %-24s %s\n' "$1" "$2" "$3"
}

design() {
  (cd "$tree" && python3 -c 'import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1].split("."):
    value = value[int(key)] if key.isdigit() else value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$1")
}

# patched tree
mkdir -p "$work"
rm -rf "$tree"
scripts/a1_tree.sh "$tree" || give_up "the A1 tree could not be made"
[ -f eco/a1_rtl.patch ] || echo "eco/a1_rtl.patch is missing, so the bench runs the A0 RTL"

# model and expectations
if (cd "$tree" && python3 -m pytest -q model) > "$work/model.log" 2>&1; then
  result PASS model "$(tail -n 1 "$work/model.log")"
else
  result FAIL model "see $work/model.log"
fi
rm -rf "$fresh"
(cd "$tree" && python3 tests/gen_cases.py --respin A1) > "$work/cases.log" 2>&1 \
  || give_up "the A1 cases could not be generated: $(tail -n 1 "$work/cases.log")"
committed=$work/committed
bash scripts/a1_cases.sh "$committed" > "$work/committed.log" 2>&1 \
  || give_up "tests/cases/a1 could not be read: $(tail -n 1 "$work/committed.log")"
stale=()
for file in "$fresh"/*.hex; do
  cmp -s "$file" "$committed/${file##*/}" || stale+=("${file##*/}")
done
if [ ${#stale[@]} -eq 0 ]; then
  result PASS cases "tests/cases/a1 matches the patched model"
else
  result FAIL cases "out of date in tests/cases/a1: ${stale[*]}"
fi

# The bench reads tests/cases/NAME from the folder that it runs in. Ours pairs each
# A0 stimulus with its A1 expectations, beside the A1 runs' own files.
run_dir=$work/run
rm -rf "$run_dir"
mkdir -p "$run_dir/tests/cases" "$work/logs"
a1_runs=()
for file in "$fresh"/*.stim.hex; do
  name=$(basename "$file" .stim.hex)
  a1_runs+=("+test=$name")
  ln -s "$file" "$run_dir/tests/cases/$name.stim.hex"
done
for file in "$fresh"/*.expect.hex; do
  name=$(basename "$file" .expect.hex)
  ln -s "$file" "$run_dir/tests/cases/$name.expect.hex"
  [ -e "$run_dir/tests/cases/$name.stim.hex" ] \
    || ln -s "$tree/tests/cases/$name.stim.hex" "$run_dir/tests/cases/$name.stim.hex"
done

# sources
mapfile -t rtl < <(design files) || give_up "design.json has no RTL file list"
mapfile -t bench < <(design bench.files) || give_up "design.json has no bench file list"
mapfile -t macros < <(design macros) || give_up "design.json has no macro list"
mapfile -t a0_runs < <(design bench.plusargs) || give_up "design.json has no bench runs"
top=$(design bench.top) || give_up "design.json has no bench top"
period=$(design clocks.0.period_ns) || give_up "design.json has no clock period"
[ ${#a0_runs[@]} -gt 0 ] && [ ${#a1_runs[@]} -gt 0 ] || give_up "no bench runs"
mkdir -p "$work/models"
for macro in "${macros[@]}"; do
  [ -f "$sram_models/$macro.v" ] || give_up "no model for $macro in $sram_models"
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_models/$macro.v" > "$work/models/$macro.v"
  grep -q 'parameter VERBOSE = 0' "$work/models/$macro.v" || give_up "could not quieten the $macro model"
done

# build, as tests/run_bench.sh does
start=$(date +%s)
rm -rf "$work/obj"
if ! (cd "$tree" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
    --top-module "$top" -Mdir "$work/obj" -o "$top" \
    "${rtl[@]}" "$work"/models/*.v tb/models/*.v "${bench[@]}") > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  give_up "build failed, see $work/build.log"
fi
echo "built $top in $(( $(date +%s) - start )) s"

# runs
for plusargs in "${a1_runs[@]}" "${a0_runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+test=//; s/ +/,/g')
  log=$work/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  (cd "$run_dir" && timeout 600 "$work/obj/$top" $plusargs "+period_ns=$period") > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f s", b - a }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    result PASS "$name" "$seconds"
  else
    result FAIL "$name" "$seconds  $(grep -m 1 'BENCH FAIL' "$log" || echo "exit $status, last line: $last")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
