#!/usr/bin/env bash
# Runs every check of a landing and closes with one line of counts.
# A step that fails while signoff/pending lists its key is a listed miss: it is
# printed as such and does not fail the run.
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

# step NAME PENDING_KEY COMMAND...
# Each step leaves its verdict line in $logs/NAME.verdict, so steps may run side by side.
step() {
  local name=$1 key=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    # A sign-off run that ends with items open passes only because signoff/pending lists them.
    if grep -q '^SIGNOFF .*; open: ' "$logs/$name.log"; then
      printf 'LISTED %-18s %5d s  %s\n' "$name" $((SECONDS - start)) "$(grep '^SIGNOFF' "$logs/$name.log" | grep -m 1 -o 'open: [^;]*') (signoff/pending)" > "$logs/$name.verdict"
      return 0
    fi
    # An own check that passes with an item listed in signoff/pending says so on a LISTED line.
    if grep -q '^LISTED ' "$logs/$name.log"; then
      printf 'LISTED %-18s %5d s  %s\n' "$name" $((SECONDS - start)) "$(grep -m 1 '^LISTED ' "$logs/$name.log" | cut -c 8-)" > "$logs/$name.verdict"
      return 0
    fi
    printf 'PASS   %-18s %5d s\n' "$name" $((SECONDS - start)) > "$logs/$name.verdict"
    return 0
  fi
  local reason
  if [ -n "$key" ] && reason=$(pending_reason "$key"); then
    printf 'LISTED %-18s %5d s  %s\n' "$name" $((SECONDS - start)) "$reason" > "$logs/$name.verdict"
    return 0
  fi
  {
    printf 'FAIL   %-18s %5d s  see %s\n' "$name" $((SECONDS - start)) "$logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/       /'
  } > "$logs/$name.verdict"
  return 1
}

# function, beside the layout
# The simulator and the function checks take few cores, so they run while the layout is built.
function_steps() {
  step model "" make model
  step cases "" make cases
  step bench "" make bench
  step reset_xcheck "" make check-reset
  step sram_gates "" make check-sram-gates
  step sram_gates_bad "" make check-sram-gates-bad
  step a1_bench "" bash scripts/a1_bench.sh
  step signoff_function "" make signoff-function
  step bench_l2 "" make bench-l2
  step bench_l2_bad "" make bench-l2-bad
  step cases_l2 "" make cases-l2
  step a1_bench_l2 "" bash scripts/a1_bench.sh --lanes 2
  step signoff_function_l2 "" make signoff-function LANES=2
}

# layout at full size, then its checks; the sign-off groups run beside the own checks
layout_steps() {
  step flow "" make finish || return 0
  step flow_gate "" python3 scripts/flow_gate.py build/flow
  { step signoff_slack "" make signoff-slack; step signoff_slack_120 "" make signoff-slack-120; } &
  step respin_a1 "" make a1-finish a1-synth-eco a1-equiv xor &
  step signoff_early "" make signoff-early
  step floorplan "" make check-floorplan
  step floorplan_bad "" make check-floorplan-bad
  step spare_coverage spare_coverage make check-spares
  step scan_flush "" make check-scan-flush
  step equivalence "" make equiv
  wait
}

# the two-lane derivative's layout and checks, beside the four-lane one
layout_steps_l2() {
  step flow_l2 "" make finish LANES=2 || return 0
  step flow_gate_l2 "" python3 scripts/flow_gate.py build/flow_lanes2
  step signoff_slack_l2 "" make signoff-slack LANES=2 &
  step respin_a1_l2 "" make LANES=2 a1-finish a1-synth-eco a1-equiv xor &
  step signoff_early_l2 "" make signoff-early LANES=2
  step floorplan_l2 "" make check-floorplan LANES=2
  step floorplan_bad_l2 "" make check-floorplan-bad LANES=2
  step spare_coverage_l2 spare_coverage make check-spares LANES=2
  step scan_flush_l2 "" make check-scan-flush LANES=2
  step equivalence_l2 "" make equiv LANES=2
  wait
}

start=$SECONDS
function_steps &
layout_steps_l2 &
layout_steps
wait

order="model cases bench reset_xcheck sram_gates sram_gates_bad a1_bench signoff_function flow flow_gate signoff_early
  floorplan floorplan_bad signoff_slack signoff_slack_120 spare_coverage scan_flush equivalence respin_a1
  bench_l2 bench_l2_bad cases_l2 a1_bench_l2 signoff_function_l2 flow_l2 flow_gate_l2 signoff_early_l2 floorplan_l2
  floorplan_bad_l2 signoff_slack_l2 spare_coverage_l2 scan_flush_l2 equivalence_l2 respin_a1_l2"
passed=0
failed=0
listed=0
for name in $order; do
  verdict=$logs/$name.verdict
  if [ ! -f "$verdict" ]; then
    case $name in
      *_l2) flow_verdict=$logs/flow_l2.verdict ;;
      *) flow_verdict=$logs/flow.verdict ;;
    esac
    [ -f "$flow_verdict" ] && grep -q '^FAIL' "$flow_verdict" && continue
    printf 'FAIL   %-18s left no verdict\n' "$name"
    failed=$((failed + 1))
    continue
  fi
  cat "$verdict"
  case $(head -c 4 "$verdict") in
    PASS) passed=$((passed + 1)) ;;
    LIST) passed=$((passed + 1)); listed=$((listed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "wall time $((SECONDS - start)) s"
echo "$listed listed misses (signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
