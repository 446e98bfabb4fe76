#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# antenna_strict.sh   The kit's antenna rules with diodes counted strictly
# ----------------------------------------------------------------------------
#
# usage: antenna_strict.sh GDS TOPCELL WORK
#
# The kit's antenna deck takes a net as protected when a diode joins it at
# any metal level, and it cannot see the gate area behind the pins of the
# bond pads, the I/O cells and the SRAMs. This run derives a stricter copy
# of the deck in WORK (the kit's file is not changed or copied into the
# project): a net's ratio on a metal level counts unless a diode is already
# joined to the gate at or below that level, and every limit is the one
# without a diode. It writes WORK/antenna.lyrdb and WORK/summary.txt, one
# line per marker category with its count, and fails on any marker, and
# when the run does not end or its report can't be read.

set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: antenna_strict.sh GDS TOPCELL WORK" >&2
  exit 2
fi
gds=$(realpath "$1")
top=$2
work=$3
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work/antenna.lyrdb" "$work/summary.txt" "$work/strict.drc"

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "antenna_strict: FAIL no deck $decks/antenna.drc"; exit 1; }

# Three edits, each of which must match once or more, else the deck has
# changed and the run would not be strict
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$work/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$work/strict.drc" || { echo "antenna_strict: FAIL the deck no longer takes the edit: $pattern"; exit 1; }
done

start=$(date +%s)
timeout "${ANTENNA_TIMEOUT_S:-7200}" klayout -b -r "$work/strict.drc" \
  -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" > "$work/klayout.log" 2>&1 || {
  echo "antenna_strict: FAIL the deck did not end cleanly (see $work/klayout.log)"; tail -n 5 "$work/klayout.log"; exit 1; }
[ -s "$work/antenna.lyrdb" ] || { echo "antenna_strict: FAIL no report"; exit 1; }

"${PYTHON:-python3}" - "$work/antenna.lyrdb" "$work/summary.txt" "$(( $(date +%s) - start ))" <<'PY'
import sys, xml.etree.ElementTree as ET
report, summary, seconds = sys.argv[1], sys.argv[2], sys.argv[3]
root = ET.parse(report).getroot()
categories = [c.findtext('name') for c in root.iter('category')]
counts = {name: 0 for name in categories if name}
items = root.find('items')
if items is None:
    sys.exit('antenna_strict: FAIL the report has no items section')
for item in items.iter('item'):
    name = (item.findtext('category') or '').strip("'")
    counts[name] = counts.get(name, 0) + 1
with open(summary, 'w') as out:
    out.write(f'antenna_strict: {sum(counts.values())} markers in {len(counts)} rules, {seconds} s\n')
    for name, count in sorted(counts.items()):
        out.write(f'{name} {count}\n')
print(open(summary).read(), end='')
total = sum(counts.values())
if total:
    sys.exit(f'antenna_strict: FAIL {total} markers')
print('antenna_strict: PASS no marker')
PY
