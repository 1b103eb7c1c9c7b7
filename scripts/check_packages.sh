#!/usr/bin/env bash
# Names every Python package and command that sign-off and the views need and that this machine lacks.
# usage: scripts/check_packages.sh PYTHON_WITH_KLAYOUT COMMAND...
set -u

if [ $# -lt 1 ]; then
  echo "usage: scripts/check_packages.sh PYTHON_WITH_KLAYOUT COMMAND..." >&2
  exit 2
fi
layout_python=$1
shift
missing=()

python3 -c 'import pytest' 2>/dev/null || missing+=("Python package pytest for python3 (the model's tests)")
python3 -c 'import numpy' 2>/dev/null || missing+=("Python package numpy for python3 (spare coverage)")
"$layout_python" -c 'import klayout.db' 2>/dev/null \
  || missing+=("Python package klayout for $layout_python (GDS merge, views, layout XOR); set PYTHON_EXE to a Python that has it")
for command in "$@"; do
  command -v "$command" > /dev/null 2>&1 || missing+=("command $command")
done

if [ ${#missing[@]} -gt 0 ]; then
  printf 'missing: %s\n' "${missing[@]}"
  echo "PACKAGES FAIL: ${#missing[@]} missing"
  exit 1
fi
echo "PACKAGES PASS"
