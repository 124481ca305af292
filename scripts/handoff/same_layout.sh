#!/usr/bin/env bash
# ==============================================================================
# same_layout.sh
# Sign-off's parasitics belong to the database
# ==============================================================================

set -uo pipefail

odb=${1:?database}
spef_dir=${2:?parasitics folder}
shift 2

# Sign-off names the database that it read in its layout export script, and
# extracts the parasitics after that export.
export_script=$spef_dir/../layout/export.tcl
[ -f "$odb" ] || { echo "same_layout: no database $odb"; exit 1; }
[ -f "$export_script" ] || { echo "same_layout: no sign-off layout export at $export_script"; exit 1; }

read_odb=$(sed -n 's/^set ::so::odb "\(.*\)"$/\1/p' "$export_script")
if [ -z "$read_odb" ] || [ "$(realpath -m "$read_odb")" != "$(realpath -m "$odb")" ]; then
    echo "same_layout: sign-off's last run read ${read_odb:-no database}, not $odb"
    exit 1
fi

for corner in "$@"; do
    spef=$spef_dir/$corner.spef
    if [ ! -s "$spef" ] || [ ! "$spef" -nt "$odb" ]; then
        echo "same_layout: $spef is missing or older than $odb"
        exit 1
    fi
done
echo "same_layout: $spef_dir was extracted from $odb"
