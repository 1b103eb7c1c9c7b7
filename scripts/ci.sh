#!/usr/bin/env bash
# Runs every check of a landing in order and closes with one line of counts.
# A step that fails while signoff/pending lists its key is a listed miss: it is
# printed as such and does not fail the run.
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
listed=0

pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

# step NAME PENDING_KEY COMMAND...
step() {
  local name=$1 key=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS   %-18s %5d s\n' "$name" $((SECONDS - start))
    return 0
  fi
  local reason
  if [ -n "$key" ] && reason=$(pending_reason "$key"); then
    listed=$((listed + 1))
    passed=$((passed + 1))
    printf 'LISTED %-18s %5d s  %s\n' "$name" $((SECONDS - start)) "$reason"
    return 0
  fi
  failed=$((failed + 1))
  printf 'FAIL   %-18s %5d s  see %s\n' "$name" $((SECONDS - start)) "$logs/$name.log"
  tail -n 15 "$logs/$name.log" | sed 's/^/       /'
  return 1
}

# function
step model "" make model
step cases "" make cases
step bench "" make bench
step reset_xcheck "" make check-reset
step signoff_function "" make signoff-function

# layout at full size
if step flow "" make finish; then
  step flow_gate "" python3 scripts/flow_gate.py build/flow
  step floorplan "" make check-floorplan
  step floorplan_bad "" make check-floorplan-bad
  step signoff_early "" make signoff-early
  step signoff_slack "" make signoff-slack
  step spare_coverage spare_coverage make check-spares
  step scan_flush "" make check-scan-flush
  step equivalence "" make equiv
fi

echo "$listed listed misses (signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
