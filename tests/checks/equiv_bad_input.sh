#!/usr/bin/env bash
# Layout equivalence on a missing and a damaged netlist
set -euo pipefail
usage="usage: equiv_bad_input.sh group|top NETLIST"
level=${1:?$usage}
netlist=${2:?$usage}
case $level in
  group) design=ivfs_group ;;
  top) design=ivfs_top ;;
  *) echo "[equiv-bad] FAIL: no level $level"; exit 1 ;;
esac
if [ ! -f "$netlist" ]; then
  echo "[equiv-bad] FAIL: $netlist is missing"
  exit 1
fi
build=${BUILD:-build}
folder=$build/$design/equiv_final
mkdir -p "$folder"
failed=0

# Expect the proof to fail on an input, and for the reason given
expect_failure() {
  local name=$1
  local reason=$2
  shift 2
  echo "[equiv-bad] $name: proving $design"
  if make --no-print-directory "equiv-final-$level" BUILD="$build" EQUIV_RUN="$name" "$@" > "$folder/$name.log" 2>&1; then
    tail -5 "$folder/$name.log"
    echo "[equiv-bad] FAIL: $name passed"
    failed=1
  elif ! grep -q -- "$reason" "$folder/$name.log"; then
    tail -20 "$folder/$name.log"
    echo "[equiv-bad] FAIL: $name failed, but not for \"$reason\""
    failed=1
  else
    echo "[equiv-bad] $name fails as it should"
  fi
}

# Give a netlist that does not exist, and a tool that does not exist
expect_failure missing_netlist "is missing" EQUIV_NETLIST="$folder/no_such_netlist.v"
expect_failure missing_tool "not found" EQUIV_NETLIST="$netlist" EQUIV_EXE="$folder/no_such_tool"

# Turn the buffer on the first buffered output port into an inverter
awk 'NR == FNR {
       if ($1 == "output" && NF == 2) { port = $2; sub(/;$/, "", port); outputs[port] = 1 }
       if ($1 ~ /^BUF/) { master = $1; header = FNR }
       if (!line && master && match($0, /\.Y\([^)]*\)/) && (substr($0, RSTART + 3, RLENGTH - 4) in outputs)) line = header
       if ($0 ~ /\);$/) master = ""
       next
     }
     FNR == line { sub(/^BUF[^_]*/, "INVx1", $1); print " " $0 "   // damaged"; next }
     { print }' "$netlist" "$netlist" > "$folder/damaged.v"
damaged=$(grep -m 1 "// damaged" "$folder/damaged.v" || true)
if [ -z "$damaged" ]; then
  echo "[equiv-bad] FAIL: no output port of $netlist is driven by a buffer"
  exit 1
fi
echo "[equiv-bad] damaged:$damaged"
expect_failure damaged_gate "$design: not equivalent" EQUIV_NETLIST="$folder/damaged.v"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[equiv-bad] PASS: the proof failed on every bad input"
