#!/usr/bin/env bash
# The DRC site re-check on a small layout that breaks two of its rules, and on
# a missing deck
set -euo pipefail
python=${PYTHON_EXE:-python3}
deck=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# A lone M2 square under the minimum area, a gate cut with no gate, and an M6
# patch as tall as a 20-row stack under a 1.6 um strap
"$python" - "$work" <<'PY'
import sys
import klayout.db as db
work = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell('bad')
def box(x0, y0, x1, y1):
    return db.Box(int(x0 / layout.dbu), int(y0 / layout.dbu), int(x1 / layout.dbu), int(y1 / layout.dbu))
top.shapes(layout.layer(20, 0)).insert(box(5.0, 5.0, 5.018, 5.018))
top.shapes(layout.layer(10, 0)).insert(box(10.0, 5.0, 10.054, 5.044))
top.shapes(layout.layer(60, 0)).insert(box(15.0, 4.2, 15.046, 5.774))
layout.write(f'{work}/bad.gds')
with open(f'{work}/violations.txt', 'w') as handle:
    handle.write('M2.A.1 5.0 5.0 5.018 5.018\n')
    handle.write('GCUT.AUX.1 10.0 5.0 10.054 5.044\n')
    handle.write('M6.W.2 15.0 4.2 15.046 5.774\n')
PY

echo "[drc-sites-bad] a layout with a small M2 square, a lone gate cut and a tall M6 patch"
status=0
"$python" checks/drc_sites.py --gds "$work/bad.gds" --violations "$work/violations.txt" \
  --rule M2.A.1 --rule GCUT.AUX.1 --rule M6.W.2 --deck-source "$deck" --work "$work/run" > "$work/log" 2>&1 || status=$?
cat "$work/log"
if [ "$status" -ne 1 ] || ! grep -q "M2.A.1: 1 sites, 1 break" "$work/log" || ! grep -q "GCUT.AUX.1: 1 sites, 1 break" "$work/log" \
    || ! grep -q "M6.W.2: 1 sites, 1 break" "$work/log"; then
  echo "[drc-sites-bad] FAIL: the check did not find all three broken sites (exit $status)"
  exit 1
fi

echo "[drc-sites-bad] the tall M6 patch alone, cut on its own layer"
status=0
"$python" checks/drc_sites.py --gds "$work/bad.gds" --violations "$work/violations.txt" \
  --rule M6.W.2 --deck-source "$deck" --work "$work/run3" > "$work/log3" 2>&1 || status=$?
cat "$work/log3"
if [ "$status" -ne 1 ] || ! grep -q "M6.W.2: 1 sites, 1 break" "$work/log3"; then
  echo "[drc-sites-bad] FAIL: the check did not find the M6 patch on its own layer (exit $status)"
  exit 1
fi

echo "[drc-sites-bad] a missing deck"
status=0
"$python" checks/drc_sites.py --gds "$work/bad.gds" --violations "$work/violations.txt" \
  --rule M2.A.1 --deck-source "$work/no_deck.lydrc" --work "$work/run2" > "$work/log2" 2>&1 || status=$?
if [ "$status" -ne 2 ]; then
  cat "$work/log2"
  echo "[drc-sites-bad] FAIL: the check did not stop on a missing deck (exit $status)"
  exit 1
fi
echo "[drc-sites-bad] PASS: the check failed on every damaged input"
