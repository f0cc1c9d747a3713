#!/bin/bash
# Strict antenna check of a GDS with the kit's KLayout antenna deck, in which a driver or diode counts only
# from the metal layer that joins it to the gate (the kit's own deck counts a driver that only a higher
# metal joins). The deck is made at run time from the kit's antenna.drc by three substitutions, each of
# which must match once, into OUT_DIR; the kit's file is not copied into the repository.
# Usage: scripts/antenna_strict.sh GDS TOP OUT_DIR THREADS
# The result is OUT_DIR/antenna.lyrdb and OUT_DIR/antenna_summary.txt; the script fails on any marker,
# on a missing or unreadable report, and on a deck that the substitutions did not change as expected.
set -euo pipefail
gds=$1
top=$2
out=$3
threads=$4
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
test -f "$gds" || { echo "antenna-strict: no GDS $gds"; exit 1; }
test -f "$kit_deck" || { echo "antenna-strict: no kit deck $kit_deck"; exit 1; }
mkdir -p "$out"
# KLayout takes a relative report path from the layout's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna_summary.txt"
# Each substitution must match exactly once in the kit's deck: the diode flag, the diode in each layer's
# net evaluation, and the layer's area, which a diode of over 0.16 um2 joined by then sets to zero.
count() { grep -c -F -- "$1" "$kit_deck" || true; }
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})'; do
    if [ "$(count "$pattern")" != 1 ]; then
        echo "antenna-strict: '$pattern' does not occur once in $kit_deck"
        exit 1
    fi
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$kit_deck" > "$out/strict.drc"
for pattern in '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    if [ "$(grep -c -F -- "$pattern" "$out/strict.drc" || true)" != 1 ]; then
        echo "antenna-strict: the strict deck lacks '$pattern'"
        exit 1
    fi
done
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1 || { tail -n 20 "$out/antenna.log"; echo "antenna-strict: klayout failed"; exit 1; }
${PYTHON_EXE:-python3} scripts/antenna_report.py "$out/antenna.lyrdb" "$gds" > "$out/antenna_summary.txt" || {
    cat "$out/antenna_summary.txt"; exit 1; }
cat "$out/antenna_summary.txt"
