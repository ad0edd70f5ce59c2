#!/usr/bin/env bash
# Abstract check on damaged copies of a hand-off LEF
set -euo pipefail
args=("$@")
lef=""
for ((index = 0; index < ${#args[@]}; index++)); do
  if [ "${args[$index]}" = --lef ]; then
    lef=${args[$((index + 1))]}
  fi
done
if [ -z "$lef" ] || [ ! -f "$lef" ]; then
  echo "[views-lef-bad] FAIL: no LEF given, or $lef is missing"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Run the check with the LEF replaced by a damaged copy
judge() {
  local copy=$1
  local replaced=()
  for ((index = 0; index < ${#args[@]}; index++)); do
    if [ "${args[$((index - 1))]:-}" = --lef ]; then
      replaced+=("$copy")
    else
      replaced+=("${args[$index]}")
    fi
  done
  python3 checks/views_lef.py "${replaced[@]}"
}

# Expect the check to fail on a copy, on the item given
expect_failure() {
  local name=$1
  local item=$2
  if cmp -s "$lef" "$work/$name.lef"; then
    echo "[views-lef-bad] FAIL: the damage $name changed nothing"
    failed=1
  elif judge "$work/$name.lef" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"
    echo "[views-lef-bad] FAIL: $name passed"
    failed=1
  elif ! grep -q "FAIL $item:" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "[views-lef-bad] FAIL: $name failed, but not on $item"
    failed=1
  else
    echo "[views-lef-bad] $name fails as it should"
  fi
}

echo "[views-lef-bad] damaging copies of $lef"

# Move the first signal pin 1 um in from its edge
awk '
  /^  PIN / && $2 != "VDD" && $2 != "VSS" && !done { inside = 1 }
  inside && $1 == "RECT" { $3 += 1; $5 += 1; $2 += 1; $4 += 1; inside = 0; done = 1; print "        " $0; next }
  { print }
' "$lef" > "$work/moved_pin.lef"
expect_failure moved_pin "pin edges"

# Grow the outline by one site
awk '$1 == "SIZE" && !done { $2 += 0.054; done = 1; print "  " $0; next } { print }' "$lef" > "$work/outline.lef"
expect_failure outline "outline"

# Leave out the last supply strap of VDD
awk '
  /^  PIN VDD/ { inside = 1 }
  inside && $1 == "RECT" { last = NR }
  inside && /^  END VDD/ { inside = 0 }
  { lines[NR] = $0 }
  END { for (n = 1; n <= NR; n++) if (n != last) print lines[n] }
' "$lef" > "$work/supply.lef"
expect_failure supply "VDD pin"

# Drop the M2 obstruction
awk '
  /^    LAYER M2 ;/ && obs { skip = 1; next }
  skip && $1 == "RECT" { next }
  { skip = 0 }
  /^  OBS/ { obs = 1 }
  { print }
' "$lef" > "$work/obstruction.lef"
expect_failure obstruction "obstructions"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[views-lef-bad] PASS: the check failed on every damaged abstract"
