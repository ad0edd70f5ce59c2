#!/usr/bin/env bash
# Clock target check on damaged arrival reports
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
partitions=(--partition u_group0 --partition u_group1)
failed=0

# Write the arrivals of a tree that meets every target, at both corners
write_reports() {
  local folder=$1
  local corner
  for corner in SS FF; do
    mkdir -p "$folder/$corner"
    {
      echo "corner $corner"
      echo "clocks propagated"
      for partition in u_group0 u_group1; do
        for flop in 0 1 2 3; do
          echo "sink $partition/flop_$flop/CLK $((500 + 10 * flop)).00 $((520 + 10 * flop)).00"
        done
        echo "entry $partition $partition/clkbuf_0/A 280.00 300.00"
      done
      echo "sink top_flop_0/CLK 490.00 510.00"
      echo "sink top_flop_1/CLK 530.00 550.00"
      echo "skipped 3"
      echo "end"
    } > "$folder/$corner/clock_pins.txt"
  done
}

judge() {
  python3 checks/clock_targets.py --reports "$1" --corner SS --corner FF "${partitions[@]}"
}

# Expect the check to fail on a damaged copy, and for the reason given
expect_failure() {
  local name=$1
  local reason=$2
  if judge "$work/$name" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"
    echo "[clock-bad] FAIL: $name passed"
    failed=1
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "[clock-bad] FAIL: $name failed, but not for \"$reason\""
    failed=1
  else
    echo "[clock-bad] $name fails as it should"
  fi
}

echo "[clock-bad] judging clean arrivals"
write_reports "$work/clean"
if ! judge "$work/clean" > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "[clock-bad] FAIL: the check fails clean arrivals, so its other failures prove nothing"
  exit 1
fi

# Damage one thing in each copy
write_reports "$work/insertion"
sed -i 's|^sink top_flop_1/CLK 530.00 550.00|sink top_flop_1/CLK 640.00 680.00|' "$work/insertion/SS/clock_pins.txt"
expect_failure insertion "insertion 660.0 ps"

write_reports "$work/partition_skew"
sed -i 's|^sink u_group1/flop_3/CLK 530.00 550.00|sink u_group1/flop_3/CLK 580.00 600.00|' "$work/partition_skew/SS/clock_pins.txt"
expect_failure partition_skew "skew in u_group1 80.0 ps"

write_reports "$work/block_skew"
sed -i 's|^sink top_flop_0/CLK 490.00 510.00|sink top_flop_0/CLK 390.00 410.00|' "$work/block_skew/SS/clock_pins.txt"
expect_failure block_skew "skew over the block 140.0 ps"

write_reports "$work/taps"
sed -i 's|^entry u_group1 u_group1/clkbuf_0/A 280.00 300.00|entry u_group1 u_group1/clkbuf_0/A 300.00 320.00|' "$work/taps/SS/clock_pins.txt"
expect_failure taps "tap spread 20.0 ps"

write_reports "$work/ideal"
sed -i 's/^clocks propagated/clocks ideal/' "$work/ideal/SS/clock_pins.txt"
expect_failure ideal "clocks are ideal"

write_reports "$work/unreadable"
sed -i 's|^sink top_flop_0/CLK 490.00 510.00|sink top_flop_0/CLK 490.00 ---|' "$work/unreadable/FF/clock_pins.txt"
expect_failure unreadable "cannot read"

write_reports "$work/cut_short"
sed -i '/^end$/d' "$work/cut_short/SS/clock_pins.txt"
expect_failure cut_short "no end line"

write_reports "$work/no_entry"
sed -i '/^entry u_group0 /d' "$work/no_entry/SS/clock_pins.txt"
expect_failure no_entry "no clock entry arrival for u_group0"

write_reports "$work/no_corner"
rm -r "$work/no_corner/FF"
expect_failure no_corner "FF/clock_pins.txt is missing"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[clock-bad] PASS: the check failed on every damaged input"
