#!/bin/bash
# Usage: eco/sources.sh FOLDER PATCH...
set -euo pipefail
folder=$1
shift

rm -rf "$folder.new"
mkdir -p "$folder.new"
cp -r rtl model tb "$folder.new"/

# A patch must apply as written: a reject, fuzz or offset stops the stage.
for patch in "$@"; do
    if ! report=$(patch -d "$folder.new" -p1 --dry-run --batch --fuzz=0 < "$patch" 2>&1); then
        echo "$report"
        echo "eco-sources: $patch does not apply" >&2
        exit 1
    fi
    if echo "$report" | grep -v '^checking file ' | grep -q .; then
        echo "$report"
        echo "eco-sources: $patch applies only with offsets" >&2
        exit 1
    fi
    patch -d "$folder.new" -p1 --batch --fuzz=0 --no-backup-if-mismatch -s < "$patch"
    echo "eco-sources: applied $patch"
done

rm -rf "$folder"
mv "$folder.new" "$folder"
