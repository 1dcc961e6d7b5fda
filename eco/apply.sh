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

# Sign-off reads a design's files from the project's root, so the copy gets a second design file whose
# sources, bench and model are those of the copy, named from the root.
python3 - "$root" "$dest" <<'PYTHON'
import json, os, sys
root, dest = sys.argv[1], os.path.abspath(sys.argv[2])
prefix = os.path.relpath(dest, root)
design = json.load(open(os.path.join(dest, "design.json")))

def moved(value):
    if isinstance(value, list):
        return [moved(item) for item in value]
    return os.path.join(prefix, value) if os.path.exists(os.path.join(dest, value)) else value

for table, key in [(design, "files"), (design, "inc"), (design, "model"), (design["bench"], "files"),
                   (design["bench"], "inc"), (design["bench"], "data")]:
    table[key] = moved(table[key])
with open(os.path.join(dest, "design_from_root.json"), "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
PYTHON
echo "eco: $dest/design_from_root.json names the copy's files from $root"
