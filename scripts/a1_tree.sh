#!/usr/bin/env bash
# Makes the respin's source tree from the tracked files and every eco/*.patch, in name order.
set -euo pipefail
export LC_ALL=C

if [ $# -ne 1 ]; then
  echo "usage: scripts/a1_tree.sh OUT_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
if [ -e "$out" ] && [ -n "$(ls -A "$out")" ]; then
  echo "a1_tree: $out is not empty" >&2
  exit 1
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# tracked files, as they stand in the work tree
(cd "$root" && git ls-files -z | tar --null --files-from=- -cf -) | tar -xf - -C "$out"

# Each patch must apply exactly, because a shifted hunk in the RTL or the model is a
# different design. The dry run keeps a failing patch from leaving half its hunks behind.
shopt -s nullglob
for patch in "$root"/eco/*.patch; do
  name=${patch#"$root"/}
  if ! patch -p1 -d "$out" --dry-run --batch --forward --fuzz=0 -i "$patch" > "$log" 2>&1; then
    cat "$log" >&2
    echo "a1_tree: $name does not apply" >&2
    exit 1
  fi
  patch -p1 -d "$out" --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -i "$patch"
  echo "applied $name"
done
