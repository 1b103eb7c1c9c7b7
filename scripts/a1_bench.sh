#!/usr/bin/env bash
# Runs the testbench on respin A1, with its own runs and every A0 stimulus against the A1 model.
# With --lanes 2 it builds the two-lane block and takes the cases of tests/cases/l2/a1 where a
# run has them, and the four-lane cases elsewhere.
set -u -o pipefail
cd "$(dirname "$0")/.."
root=$PWD

lanes=4
if [ $# -eq 2 ] && [ "$1" = --lanes ] && [ "$2" = 2 ]; then
  lanes=2
elif [ $# -ne 0 ]; then
  echo "usage: scripts/a1_bench.sh [--lanes 2]" >&2
  exit 2
fi

work=$root/build/a1_bench
defines=()
if [ $lanes = 2 ]; then
  work=$root/build/a1_bench_l2
  defines=(-DWC_LANES=2)
fi
tree=$work/tree
fresh=$tree/tests/cases/a1
[ $lanes = 4 ] || fresh=$tree/tests/cases/l2/a1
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
(cd "$tree" && python3 tests/gen_cases.py --respin A1 --lanes $lanes) > "$work/cases.log" 2>&1 \
  || give_up "the A1 cases could not be generated: $(tail -n 1 "$work/cases.log")"
committed=$work/committed
bash scripts/a1_cases.sh "$committed" > "$work/committed.log" 2>&1 \
  || give_up "tests/cases/a1 could not be read: $(tail -n 1 "$work/committed.log")"
cases=tests/cases/a1
if [ $lanes = 2 ]; then
  # The two-lane cases take the place of the four-lane ones. A stimulus pointer names a file
  # in the folder above, as in tests/cases/a1.
  cases=tests/cases/l2/a1
  shopt -s nullglob
  files=("$cases"/*.hex)
  shopt -u nullglob
  [ ${#files[@]} -gt 0 ] || give_up "$cases holds no cases"
  for file in "${files[@]}"; do
    target=$file
    if [ "$(wc -l < "$file")" -le 1 ] && [[ $(head -c 200 "$file" | head -n 1) =~ ^\.\./[A-Za-z0-9_]+\.stim\.hex$ ]]; then
      target=$cases/$(head -n 1 "$file")
      [ -f "$target" ] || give_up "$file names a stimulus that does not exist"
    fi
    cp "$target" "$committed/${file##*/}"
  done
fi
stale=()
for file in "$fresh"/*.hex; do
  cmp -s "$file" "$committed/${file##*/}" || stale+=("${file##*/}")
done
if [ ${#stale[@]} -eq 0 ]; then
  result PASS cases "$cases matches the patched model"
else
  result FAIL cases "out of date in $cases: ${stale[*]}"
fi

# The bench reads tests/cases/NAME from the folder that it runs in. Ours pairs each
# A0 stimulus with its A1 expectations, beside the A1 runs' own files.
run_dir=$work/run
rm -rf "$run_dir"
mkdir -p "$run_dir/tests/cases" "$work/logs"
a1_runs=()
if [ $lanes = 4 ]; then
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
else
  # The generator has checked that every run without two-lane cases gives its four-lane ones.
  for file in "$fresh"/*.stim.hex; do
    ln -s "$file" "$run_dir/tests/cases/${file##*/}"
  done
  for file in "$fresh"/*.expect.hex; do
    name=$(basename "$file" .expect.hex)
    ln -s "$file" "$run_dir/tests/cases/$name.expect.hex"
    [ -e "$run_dir/tests/cases/$name.stim.hex" ] \
      || ln -s "$tree/tests/cases/l2/$name.stim.hex" "$run_dir/tests/cases/$name.stim.hex"
  done
  for file in "$committed"/*.hex; do
    [ -e "$run_dir/tests/cases/${file##*/}" ] || ln -s "$file" "$run_dir/tests/cases/${file##*/}"
  done
  for file in "$tree"/tests/cases/a1/*.stim.hex; do
    [[ $(head -c 200 "$file" | head -n 1) =~ ^\.\./ ]] || a1_runs+=("+test=$(basename "$file" .stim.hex)")
  done
fi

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
if ! (cd "$tree" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${defines[@]}" -j 4 \
    --top-module "$top" -Mdir "$work/obj" -o "$top" \
    "${rtl[@]}" "$work"/models/*.v tb/models/*.v "${bench[@]}") > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  give_up "build failed, see $work/build.log"
fi
echo "built $top in $(( $(date +%s) - start )) s${defines[*]:+ with ${defines[*]}}"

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
