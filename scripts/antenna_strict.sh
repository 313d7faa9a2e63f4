#!/bin/bash
# Antenna ratios of a GDS by the kit's antenna deck, made strict
#
# scripts/antenna_strict.sh GDS TOPCELL OUTDIR THREADS
#
# The kit's deck counts a diode on a net from Metal1 up, even where only a
# higher metal joins it to the gate. This copy, written into OUTDIR at run
# time from the kit's deck, counts each metal layer's area only where no
# diode is joined to the gate by that layer and those below it, as the
# process builds them. scripts/antenna_strict.py then reads the report:
# see there for what fails.
set -euo pipefail
gds=$1 top=$2 out=$3 threads=$4
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# klayout takes the report's path from its own folder: pass it whole
out=$(realpath "$out") gds=$(realpath "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.txt"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each of the three edits must have taken, or the deck is the kit's own
for pattern in "'has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "FAIL: the kit's antenna deck no longer takes the edit ($pattern)"; exit 1; }
done
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; echo "FAIL: klayout stopped"; exit 1; }
python3 scripts/antenna_strict.py "$out/antenna.lyrdb" "$gds" | tee "$out/antenna.txt"
exit "${PIPESTATUS[0]}"
