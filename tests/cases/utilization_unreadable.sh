#!/bin/bash
# usage: tests/cases/utilization_unreadable.sh
# writes build/faults/unreadable.odb, the final layout in DEF where the database is expected
set -euo pipefail
cd "$(dirname "$0")/../.."

mkdir -p build/faults
block=${BLOCK:-ogee_dfa}
cp build/$block/final.def build/faults/unreadable.odb
echo "utilization_unreadable: build/$block/final.def copied to build/faults/unreadable.odb"
