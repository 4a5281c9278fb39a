#!/bin/bash
# usage: eco/copy.sh NAME DESTINATION
# The repository's tracked files with eco/NAME.patch applied, in DESTINATION. Its build/ folder, which
# holds the ECO's databases, is kept; every other file is written again.
set -euo pipefail
cd "$(dirname "$0")/.."
name=$1
destination=$2

mkdir -p "$destination"
find "$destination" -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
git ls-files -z | tar --null -T - -cf - | tar -xf - -C "$destination"
patch -d "$destination" -p1 --quiet --no-backup-if-mismatch < "eco/$name.patch"
echo "$(git describe --always --dirty --abbrev=12)+eco/$name.patch" >"$destination/.eco_source"
echo "eco: eco/$name.patch applied to a copy in $destination"
