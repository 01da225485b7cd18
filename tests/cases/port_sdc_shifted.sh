#!/bin/bash
# usage: tests/cases/port_sdc_shifted.sh
# writes build/faults/port_sdc/, the build's port-only constraints with the setup budget of
# s_axis_tvalid 20 ps later in func at the fast corner
set -euo pipefail
cd "$(dirname "$0")/../.."

block=${BLOCK:-ogee_dfa}
views=${VIEWS:-build/$block/views}
out=${FAULT_DIR:-build/faults}/port_sdc
rm -rf $out
mkdir -p $out
for mode in func shift capture; do
    for corner in slow typ fast; do
        cp $views/${block}_${mode}_$corner.sdc $out/
    done
done

file=$out/${block}_func_fast.sdc
awk '$1 == "set_input_delay" && / -max / && /\[get_ports \{s_axis_tvalid\}\]$/ { $2 = sprintf("%.4f", $2 + 0.020); shifted++ }
    { print }
    END { if (shifted != 1) exit 1 }' $views/${block}_func_fast.sdc > $file
diff $views/${block}_func_fast.sdc $file | grep '^>' || true
echo "port_sdc_shifted: $file has the s_axis_tvalid setup budget 20 ps late"
