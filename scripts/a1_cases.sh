#!/usr/bin/env bash
# Copies tests/cases/a1, and then each LANE_DIR on top of it, into OUT_DIR with every stimulus
# pointer replaced by the file it names.
#
# An A1 run whose stimulus equals A0's keeps a one-line file that names the A0 file (for example
# ../workload.stim.hex), relative to its own folder. The testbench reads each run's stimulus from
# its own folder, so the runs take their cases from this copy. The two-lane derivative lays
# tests/cases/l2/a1 over the four-lane files, because its lane-timed cases differ.
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: scripts/a1_cases.sh OUT_DIR [LANE_DIR...]" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
out=$1
shift
rm -rf "$out"
mkdir -p "$out"

shopt -s nullglob
count=0
for source in tests/cases/a1 "$@"; do
  files=("$source"/*.hex)
  if [ ${#files[@]} -eq 0 ]; then
    echo "a1_cases: $source holds no cases" >&2
    exit 1
  fi
  for file in "${files[@]}"; do
    name=${file##*/}
    target=$file
    first=$(head -c 200 "$file" | head -n 1)
    if [ "$(wc -l < "$file")" -le 1 ] && [[ $first =~ ^\.\./[A-Za-z0-9_]+\.stim\.hex$ ]]; then
      target=$source/$first
      if [ ! -f "$target" ]; then
        echo "a1_cases: $file names $first, which does not exist" >&2
        exit 1
      fi
    fi
    [ -f "$out/$name" ] || count=$((count + 1))
    cp "$target" "$out/$name"
  done
done
echo "a1_cases: $count files in $out"
