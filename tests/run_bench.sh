#!/usr/bin/env bash
# Builds the testbench with Verilator and runs the bench runs listed in design.json or another design file.
set -u -o pipefail
cd "$(dirname "$0")/.."

design_file=design.json
bad_lanes=0
while [ $# -gt 0 ]; do
  case $1 in
    --design)
      [ $# -ge 2 ] || { echo "--design needs a design file"; exit 2; }
      design_file=$2
      shift 2 ;;
    --bad-lanes) bad_lanes=1; shift ;;
    *) echo "usage: $0 [--design design_NAME.json] [--bad-lanes]"; exit 2 ;;
  esac
done

# design.json builds in build/bench, design_NAME.json in build/bench_NAME
design_name=$(basename "$design_file" .json)
build=build/bench${design_name#design}
pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog

design() {
  python3 -c 'import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value[int(key)] if key.isdigit() else value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$design_file" "$1"
}

# The RTL and the bench build into one model, so the defines of both apply to both.
design_defines() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
defines = design.get("defines", []) + design.get("bench", {}).get("defines", [])
print("\n".join(dict.fromkeys(defines)))' "$design_file"
}

give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# sources
[ -f "$design_file" ] || give_up "no design file $design_file"
mapfile -t rtl < <(design files) || give_up "$design_file has no RTL file list"
mapfile -t bench < <(design bench.files) || give_up "$design_file has no bench file list"
mapfile -t macros < <(design macros) || give_up "$design_file has no macro list"
mapfile -t runs < <(design bench.plusargs) || give_up "$design_file has no bench runs"
mapfile -t defines < <(design_defines) || give_up "$design_file cannot be read"
top=$(design bench.top) || give_up "$design_file has no bench top"
period=$(design clocks.0.period_ns) || give_up "$design_file has no clock period"
[ ${#runs[@]} -gt 0 ] || give_up "$design_file lists no bench run"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || give_up "missing source $file"
done

# build_bench FOLDER DEFINE...
build_bench() {
  local folder=$1 start macro
  shift
  rm -rf "$folder"
  mkdir -p "$folder/models" "$folder/logs"
  for macro in "${macros[@]}"; do
    [ -f "$sram_models/$macro.v" ] || give_up "no model for $macro in $sram_models"
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_models/$macro.v" > "$folder/models/$macro.v"
    grep -q 'parameter VERBOSE = 0' "$folder/models/$macro.v" || give_up "could not quieten the $macro model"
  done
  shopt -s nullglob
  local cells=(tb/models/*.v)
  shopt -u nullglob

  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${@/#/-D}" -j 4 \
      --top-module "$top" -Mdir "$folder/obj" -o "$top" \
      "${rtl[@]}" "$folder"/models/*.v "${cells[@]}" "${bench[@]}" > "$folder/build.log" 2>&1; then
    grep -m 20 '%Error' "$folder/build.log"
    give_up "build failed, see $folder/build.log"
  fi
  echo "built $top in $(( $(date +%s) - start )) s${*:+ with $*}"
}

# run_bench FOLDER PLUSARGS sets status and log
run_bench() {
  local folder=$1 plusargs=$2
  log="$folder/logs/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s|/|_|g').log"
  # shellcheck disable=SC2086
  timeout 600 "$folder/obj/$top" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
}

# A two-lane bench on the four-lane block and a four-lane bench on the two-lane block must
# each fail first on a rule for fft_ready, with dec_ready held high.
if [ $bad_lanes -eq 1 ]; then
  build=build/bench_l2/bad_lanes
  failed=0
  for pairing in "bench2_block4|WC_BENCH_LANES=2|fft_ready high at two edges in a row" \
                 "bench4_block2|WC_LANES=2 WC_BENCH_LANES=4|fft_ready low at edge [0-9]* with dec_ready held high"; do
    IFS='|' read -r label pairing_defines reason <<< "$pairing"
    folder=$build/$label
    # shellcheck disable=SC2086
    build_bench "$folder" $pairing_defines
    run_bench "$folder" "+test=workload"
    first=$(grep -m 1 'BENCH FAIL' "$log")
    if [ $status -ne 0 ] && echo "$first" | grep -q "BENCH FAIL workload: $reason"; then
      echo "FAILED AS REQUIRED bench $label: $first"
    else
      failed=$((failed + 1))
      echo "NOT CAUGHT bench $label: exit $status, ${first:-no BENCH FAIL line}"
    fi
  done
  if [ $failed -eq 0 ]; then
    echo "BAD LANES PASS: both benches failed on the lane checks"
  else
    echo "BAD LANES FAIL: $failed of 2 benches did not fail on the lane checks"
  fi
  exit $((failed != 0))
fi

build_bench "$build" "${defines[@]}"

# runs
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  run_bench "$build" "$plusargs"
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
