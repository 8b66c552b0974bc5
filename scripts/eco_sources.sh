#!/bin/sh
# ===========================================================================
# eco_sources.sh    patched copy of the RTL and bench for the ECO
# ===========================================================================

# Usage: scripts/eco_sources.sh [FOLDER]
# FOLDER (default build/eco/src) is emptied and filled with rtl/ and tb/,
# and eco/rtl.patch and eco/tb.patch are applied to it. A patch that does not
# apply exactly, without offset or fuzz, stops the script with exit 1 and
# leaves no copy behind.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-build/eco/src}
patches="eco/rtl.patch eco/tb.patch"

cd "$root" || exit 1

for patch in $patches; do
    if [ ! -s "$patch" ]; then
        echo "eco_sources: $patch is missing or empty"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out"
cp -R rtl tb "$out"/

# Copy and patches
for patch in $patches; do
    if ! report=$(patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < "$patch" 2>&1); then
        echo "$report"
        echo "eco_sources: $patch does not apply to rtl/ and tb/"
        rm -rf "$out"
        exit 1
    fi
    if echo "$report" | grep -q -E 'offset|fuzz'; then
        echo "$report"
        echo "eco_sources: $patch applies only with an offset or fuzz"
        rm -rf "$out"
        exit 1
    fi
done

echo "eco_sources: $out holds rtl/ and tb/ with $patches"
