#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: eco/apply.sh DEST [REVISION]" >&2
  exit 2
fi
dest=$1
revision=${2:-}

if [ -e "$dest" ] && [ -n "$(ls -A "$dest")" ]; then
  echo "eco: $dest exists and is not empty" >&2
  exit 1
fi
mkdir -p "$dest"

# the bench, its model check and the unit benches
parts=(rtl tb models scripts tests design.json)

# copy the working tree, or the files of a revision when one is named
if [ -n "$revision" ]; then
  echo "eco: files of $revision"
  git -C "$root" archive "$revision" "${parts[@]}" | tar -x -C "$dest"
else
  echo "eco: files of the working tree in $root"
  for part in "${parts[@]}"; do
    cp -a "$root/$part" "$dest/"
  done
fi

# a dry run of both patches first, so that a copy is never left half patched
for name in rtl bench; do
  if ! patch -d "$dest" -p1 --dry-run --forward --batch --fuzz=0 < "$root/eco/$name.patch"; then
    echo "eco: $name.patch does not apply to the files in $dest" >&2
    exit 1
  fi
done

for name in rtl bench; do
  patch -d "$dest" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet < "$root/eco/$name.patch"
done
echo "eco: rtl.patch and bench.patch applied in $dest"
