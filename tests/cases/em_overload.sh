#!/bin/bash
# usage: tests/cases/em_overload.sh
# writes build/faults/em_overload/ from the sign-off IR run on the final database
set -euo pipefail
cd "$(dirname "$0")/../.."

# The fault runs in a copy of the build that holds no earlier sign-off output, so the IR check
# runs alone here for its current files.
run=build/faults/ir
mkdir -p build/faults
signoff run signoff/${BLOCK:-ogee_dfa}.toml --only ir --out $run -j "${THREADS:-3}" > build/faults/ir.log 2>&1 \
    || { tail -5 build/faults/ir.log; exit 1; }

# every current three times larger
out=build/faults/em_overload
rm -rf $out
mkdir -p $out
for file in $run/ir/*.current.csv; do
    awk -F, -v OFS=, 'NR == 1 { print; next } { $7 = sprintf("%.4e", $7 * 3); print }' "$file" > "$out/$(basename "$file")"
done
ls $out/VDD.current.csv $out/VSS.current.csv > /dev/null
echo "em_overload: currents of $run/ir times 3 in $out"
