#!/usr/bin/env bash
# Cell class check on a damaged copy of one level
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Take one level and the LEFs
if [ $# -lt 6 ] || [ "$1" != "--level" ]; then
  echo "[cells-bad] FAIL: usage: $0 --level NAME DEF NETLIST SYNTH_NETLIST SYNTH_COUNTS --lef LEF ..."
  exit 1
fi
name=$2
def=$3
netlist=$4
synth=$5
counts=$6
shift 6
lefs=("$@")
for path in "$def" "$netlist" "$synth" "$counts"; do
  if [ ! -f "$path" ]; then
    echo "[cells-bad] FAIL: $path is missing"
    exit 1
  fi
done

# Expect the check to fail on a copy, and for the reason given
expect_failure() {
  local label=$1
  local reason=$2
  shift 2
  if python3 checks/cell_classes.py "$@" "${lefs[@]}" > "$work/$label.log" 2>&1; then
    cat "$work/$label.log"
    echo "[cells-bad] FAIL: $label passed"
    failed=1
  elif ! grep -q -- "$reason" "$work/$label.log"; then
    cat "$work/$label.log"
    echo "[cells-bad] FAIL: $label failed, but not for \"$reason\""
    failed=1
  else
    echo "[cells-bad] $label fails as it should"
  fi
}

# Check that the undamaged level passes, so that the failures below mean something
echo "[cells-bad] undamaged $name"
if ! python3 checks/cell_classes.py --level "$name" "$def" "$netlist" "$synth" "$counts" "${lefs[@]}" \
    > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "[cells-bad] FAIL: the check fails the undamaged level, so its other failures prove nothing"
  exit 1
fi

# Rename one setup repair buffer to a prefix that no step of the flow uses,
# in the DEF and the netlist alike
victim=$(awk '/^COMPONENTS /{inside = 1} inside && $1 == "-" && $2 ~ /^rebuffer[0-9]+$/ {print $2; exit}' "$def")
if [ -z "$victim" ]; then
  echo "[cells-bad] FAIL: $def holds no setup repair buffer to rename"
  exit 1
fi
stranger=${victim/rebuffer/respin}
echo "[cells-bad] renaming $victim to $stranger"
sed "s/\\b$victim\\b/$stranger/" "$def" > "$work/renamed.def"
sed "s/\\b$victim\\b/$stranger/" "$netlist" > "$work/renamed.v"
expect_failure unknown_prefix "cannot classify $stranger" \
  --level "$name" "$work/renamed.def" "$work/renamed.v" "$synth" "$counts"

# Give a netlist that does not exist
expect_failure missing_netlist "$work/no_such.v is missing" \
  --level "$name" "$def" "$work/no_such.v" "$synth" "$counts"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[cells-bad] PASS: the check failed on every damaged input"
