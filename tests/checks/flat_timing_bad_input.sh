#!/usr/bin/env bash
# Flat timing check on damaged reports and a missing SPEF
set -euo pipefail
session=${1:?usage: flat_timing_bad_input.sh SESSION_COMMAND}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sdcs=(--sdc constraints/ivfs_top_func.sdc --sdc constraints/ivfs_group_func.sdc
  --sdc constraints/ivfs_top_shift.sdc --sdc constraints/ivfs_group_shift.sdc)
failed=0

# Write the summary head of one mode at one corner
write_head() {
  echo "corner $1"
  echo "mode $2"
  echo "clocks propagated"
  echo "partitions u_group0 u_group1"
  echo "partition_derates 6"
  echo "parasitics top.spef group.spef"
}

# Write reports of a clean run in both modes at both corners
write_reports() {
  local folder=$1
  local corner
  for corner in SS FF; do
    mkdir -p "$folder/$corner/shift"
    {
      write_head $corner func
      echo "setup wns_ps 12.50 tns_ps 0.00 failing 0"
      echo "hold wns_ps 4.20 tns_ps 0.00 failing 0"
      for check in setup hold; do
        for partition in u_group0 u_group1; do
          echo "crossing $check group_to_top $partition slack_ps 30.00 from $partition/a/QN to b/D"
          echo "crossing $check group_to_group $partition none"
          echo "crossing $check top_to_group $partition slack_ps 40.00 from c/QN to $partition/d/D"
        done
      done
      echo "end"
    } > "$folder/$corner/timing.txt"
    {
      write_head $corner shift
      echo "setup wns_ps 5900.00 tns_ps 0.00 failing 0"
      echo "hold wns_ps 6.10 tns_ps 0.00 failing 0"
      for check in setup hold; do
        for partition in u_group0 u_group1; do
          echo "crossing $check port_to_group $partition slack_ps 60.00 from scan_in[0] to $partition/e/SI"
          echo "crossing $check group_to_port $partition slack_ps 70.00 from $partition/f/CLK to scan_out[0]"
          echo "crossing $check register_to_group $partition slack_ps 50.00 from c/CLK to $partition/d/D"
          echo "crossing $check group_to_register $partition none"
          echo "crossing $check group_to_group $partition none"
        done
      done
      for port in scan_en scan_dma_en; do
        echo "enable setup $port registers slack_ps 1900.00 delay_ps 3800.00 to u_group0/g/SE"
        echo "enable setup $port ports slack_ps 600.00 delay_ps 1200.00 to k"
        echo "enable hold $port registers slack_ps 120.00 delay_ps 200.00 to h/SE"
        echo "enable hold $port ports none"
      done
      echo "end"
    } > "$folder/$corner/shift/timing.txt"
    for mode_folder in "$folder/$corner" "$folder/$corner/shift"; do
      printf '                 -25.00  808.00   clock uncertainty\n' > "$mode_folder/worst_setup.rpt"
      printf '                  10.00   10.00   clock uncertainty\n' > "$mode_folder/worst_hold.rpt"
    done
  done
}

judge() {
  python3 checks/flat_timing.py --reports "$1" --corner SS --corner FF --mode func --mode shift "${sdcs[@]}" \
    --partition u_group0 --partition u_group1 --enable scan_en --enable scan_dma_en "${@:2}"
}

# Expect the check to fail on a damaged copy, and for the reason given
expect_failure() {
  local name=$1
  local reason=$2
  local folder="$work/$name"
  if judge "$folder" "${@:3}" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"
    echo "[flat-bad] FAIL: $name passed"
    failed=1
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "[flat-bad] FAIL: $name failed, but not for \"$reason\""
    failed=1
  else
    echo "[flat-bad] $name fails as it should"
  fi
}

echo "[flat-bad] judging clean reports"
write_reports "$work/clean"
if ! judge "$work/clean" > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "[flat-bad] FAIL: the check fails clean reports, so its other failures prove nothing"
  exit 1
fi

# Damage one thing in each copy
write_reports "$work/setup_slack"
sed -i 's/^setup wns_ps 12.50 tns_ps 0.00 failing 0/setup wns_ps -3.10 tns_ps -5.20 failing 2/' "$work/setup_slack/SS/timing.txt"
expect_failure setup_slack "SS setup WNS -3.10 ps"

write_reports "$work/hold_slack"
sed -i 's/^hold wns_ps 4.20 tns_ps 0.00 failing 0/hold wns_ps -0.40 tns_ps -0.40 failing 1/' "$work/hold_slack/FF/timing.txt"
expect_failure hold_slack "FF hold WNS -0.40 ps"

write_reports "$work/unreadable"
sed -i 's/^hold wns_ps 4.20/hold wns_ps n\/a/' "$work/unreadable/SS/timing.txt"
expect_failure unreadable "cannot read"

write_reports "$work/cut_short"
sed -i '/^end$/d' "$work/cut_short/FF/timing.txt"
expect_failure cut_short "no end line"

write_reports "$work/no_corner"
rm -r "$work/no_corner/FF"
expect_failure no_corner "FF/timing.txt is missing"

write_reports "$work/ideal"
sed -i 's/^clocks propagated/clocks ideal/' "$work/ideal/SS/timing.txt"
expect_failure ideal "ideal clocks"

write_reports "$work/uncertainty"
printf '                   0.00  833.00   clock uncertainty\n' > "$work/uncertainty/SS/worst_setup.rpt"
expect_failure uncertainty "carry 0 ps of uncertainty"

write_reports "$work/partitions"
sed -i 's/^partitions u_group0 u_group1$/partitions u_group0/; / u_group1 /d' "$work/partitions/FF/timing.txt"
expect_failure partitions "timed with the partitions u_group0"

write_reports "$work/shift_hold"
sed -i 's/^hold wns_ps 6.10 tns_ps 0.00 failing 0/hold wns_ps -1.30 tns_ps -2.00 failing 2/' "$work/shift_hold/FF/shift/timing.txt"
expect_failure shift_hold "FF shift hold WNS -1.30 ps"

write_reports "$work/shift_chain"
sed -i 's/^crossing hold port_to_group u_group1 .*/crossing hold port_to_group u_group1 none/' "$work/shift_chain/SS/shift/timing.txt"
expect_failure shift_chain "no hold path of kind port_to_group at u_group1"

write_reports "$work/enable_held"
sed -i 's/^enable setup scan_dma_en registers .*/enable setup scan_dma_en registers none/' "$work/enable_held/SS/shift/timing.txt"
expect_failure enable_held "SS shift times no setup path from scan_dma_en to registers"

write_reports "$work/enable_slack"
sed -i 's/^enable setup scan_en ports slack_ps 600.00/enable setup scan_en ports slack_ps -12.00/' "$work/enable_slack/FF/shift/timing.txt"
expect_failure enable_slack "FF shift setup slack from scan_en -12.00 ps"

write_reports "$work/shift_missing"
rm -r "$work/shift_missing/SS/shift"
expect_failure shift_missing "SS/shift/timing.txt is missing"

write_reports "$work/shift_mode"
cp "$work/shift_mode/FF/timing.txt" "$work/shift_mode/FF/shift/timing.txt"
expect_failure shift_mode "holds the func mode, not shift"

write_reports "$work/derate"
grep -v 'set_timing_derate -late 1.05 -net_delay' constraints/ivfs_group_func.sdc > "$work/group_func.sdc"
expect_failure derate "lacks set_timing_derate -late 1.05 -net_delay" --sdc "$work/group_func.sdc"

# Expect the session to stop on a missing SPEF before it reads anything
echo "[flat-bad] running a session without the partition's SPEF"
touch "$work/empty.lib" "$work/top.v" "$work/group.v" "$work/top.spef"
if FLAT_CORNER=SS FLAT_MODE=shift FLAT_OUT="$work/session" FLAT_LIBS="$work/empty.lib" FLAT_CLOCKS=propagated \
  FLAT_TOP=ivfs_top FLAT_PARTITIONS="u_group0" FLAT_ENABLES="scan_en scan_dma_en" \
  FLAT_TOP_NETLIST="$work/top.v" FLAT_GROUP_NETLIST="$work/group.v" \
  FLAT_TOP_SPEF="$work/top.spef" FLAT_GROUP_SPEF="$work/no_such.spef" \
  FLAT_TOP_SDC=constraints/ivfs_top_shift.sdc FLAT_GROUP_SDC=constraints/ivfs_group_shift.sdc \
  $session checks/flat_timing.tcl > "$work/session.log" 2>&1; then
  cat "$work/session.log"
  echo "[flat-bad] FAIL: the session ran without the partition's SPEF"
  failed=1
elif ! grep -q "flat: $work/no_such.spef is missing" "$work/session.log"; then
  cat "$work/session.log"
  echo "[flat-bad] FAIL: the session failed, but not on the missing SPEF"
  failed=1
else
  echo "[flat-bad] missing_spef fails as it should"
fi

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[flat-bad] PASS: the check failed on every damaged input"
