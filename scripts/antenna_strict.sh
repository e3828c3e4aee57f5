#!/usr/bin/env bash
# Antenna check of a level's GDS with the kit's antenna deck, changed so that
# a diode counts only where it joins the gate at the metal being checked.
# The kit's deck counts a diode that only a higher metal joins, and sign-off
# does not see nets that cross a partition's edge, whose abstract has no
# antenna values. The changed deck is written at run time, not kept.
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
set -euo pipefail
gds=$1
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# klayout reads a relative report path from the layout's folder.
out=$(cd "$out" && pwd)
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# Exactly four lines change; a deck of other text is not judged.
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$changed" != 4 ]; then
  echo "FAIL: the kit's antenna deck changed on $changed lines, expected 4"
  exit 1
fi
[ -f "$gds" ] || { echo "FAIL: no layout $gds"; exit 1; }
gds=$(realpath "$gds")
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="${ANTENNA_THREADS:-4}" > "$out/antenna.log" 2>&1
$PYTHON_EXE scripts/antenna_report.py "$out/antenna.lyrdb" | tee "$out/antenna.txt"
