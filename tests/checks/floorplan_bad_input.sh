#!/usr/bin/env bash
# Floorplan check on a damaged copy of a placed DEF
set -euo pipefail
level=$1
def=$2
config=$3
shift 3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Turn the first macro of the layout, cut the first scan input, break every
# other supply stack, move the first input buffer to the middle of the die and
# rename the west DMA stage, so that its flops leave the DMA chains' set
echo "[floorplan-bad] damaging a copy of $def"
awk '
  /fakeram|u_group/ && /FIXED/ && !turned { turned = sub(/\) (FN|N|FS|S) ;/, ") E ;") }
  /\( PIN scan_in\[0\] \)/ && !cut { cut = sub(/\( PIN scan_in\[0\] \)/, "") }
  /\) VIA56[A-Za-z0-9_]*/ { stacks++; if (stacks % 2 == 0) sub(/\) VIA56[A-Za-z0-9_]*/, ") VIA56_cut_stack") }
  /^ *- input[0-9]+ BUF/ && !moved { moved = sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 290000 300000 )") }
  { gsub(/u_dma_west/, "v_dma_west"); print }
' "$def" > "$work/bad.def"
if cmp -s "$def" "$work/bad.def"; then
  echo "[floorplan-bad] FAIL: the damage changed nothing"
  exit 1
fi

# Expect the check to fail on it
if python3 checks/floorplan_targets.py --level "$level" --def "$work/bad.def" --config "$config" "$@" > "$work/log" 2>&1; then
  cat "$work/log"
  echo "[floorplan-bad] FAIL: the check passed a damaged layout"
  exit 1
fi
grep "FAIL" "$work/log"
expected="chains"
if [ "$level" = ivfs_top ]; then
  expected="chains partition_stacks dma_chains pin_nets"
fi
for item in $expected; do
  if ! grep -q "FAIL $item:" "$work/log"; then
    echo "[floorplan-bad] FAIL: the damage to $item went unseen"
    exit 1
  fi
done
echo "[floorplan-bad] PASS: the check failed on the damaged layout"
