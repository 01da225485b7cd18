#!/bin/bash
# The slow timing model written over the fast one, so that make model-check compares slow arcs
# with the block's timing at the fast corner and must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

block=${BLOCK:-ogee_dfa}
views=${VIEWS:-build/$block/views}
cp "$views/${block}_slow.lib" "$views/${block}_fast.lib"
echo "model_wrong_corner: $views/${block}_fast.lib now holds the slow model"
