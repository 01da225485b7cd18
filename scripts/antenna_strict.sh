#!/bin/bash
# usage: scripts/antenna_strict.sh [GDS TOPCELL]
# The kit's antenna deck, with a driver or diode counted only from the metal that joins it to a
# gate, run on the block's GDS with the gates and metal inside its macros. The deck is rewritten
# for the run into the check's folder. A cumulative metal ratio up to 220 may stand against the
# rule's 200; any other marker fails.
set -euo pipefail
cd "$(dirname "$0")/.."

block=${BLOCK:-ogee_dfa}
gds=${1:-build/$block/final.gds}
top=${2:-$block}
out=${ANTENNA_DIR:-build/$block/checks/antenna}
threads=${THREADS:-6}
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# the deck takes relative paths from the layout's folder
case $gds in /*) ;; *) gds=$PWD/$gds ;; esac
case $out in /*) ;; *) out=$PWD/$out ;; esac

fail() {
    echo "antenna-strict: FAIL: $*"
    exit 1
}

command -v klayout >/dev/null || fail "klayout not found"
[ -f "$decks/antenna.drc" ] || fail "missing kit deck $decks/antenna.drc"
[ -f "$gds" ] || fail "missing layout $gds"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

# strict deck
# Each substitution must take: the diode flag is dropped, each layer's ratio counts 0 where a
# diffusion joins the gate at that layer, and the deck finds its rule values where it lies.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "diode flag not rewritten"
grep -q '"d" => diode, var =>' "$out/strict.drc" || fail "layer ratios not given the diode layer"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc" || fail "layer ratios not rewritten"
grep -q "^script_dir = '$decks'" "$out/strict.drc" || fail "rule folder not set"

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1 || fail "klayout stopped, see $out/antenna.log"
python3 scripts/antenna_report.py "$out/antenna.lyrdb" --allow 220 --rule 200
