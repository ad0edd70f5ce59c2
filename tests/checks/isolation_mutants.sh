#!/usr/bin/env bash
# Shift isolation mutants
set -euo pipefail
usage="usage: isolation_mutants.sh WORK SIMULATE SOURCE...
SIMULATE is the simulator's command with {files} for a file that lists the
sources and {plusargs} for the run's plusargs."
work=${1:?$usage}
simulate=${2:?$usage}
shift 2
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
sources=("$@")
run_seconds=${ISOLATION_RUN_SECONDS:-300}
plusargs="+test=shift"

# Each mutant is a name, a file and a sed script. The first group removes
# one port's isolation, the second keeps its gate on the enable and removes
# only the hold after the fall, and the last ones break the isolation flop
# or the synchronizer's last stage. Ports of one edge share their gate, so
# each port is cut at its own unit.
mutants=(
  "probe_ready|rtl/top/ivfs_top.sv|/ivfs_probe u_probe (/,/);/s/(south_open)/(south_live)/"
  "fill_ready|rtl/top/ivfs_top.sv|/ivfs_fill u_fill (/,/);/s/(south_open)/(south_live)/"
  "result_valid|rtl/top/ivfs_top.sv|s/result_slice_valid & south_open;/result_slice_valid \& south_live;/"
  "rdreq_valid|rtl/top/ivfs_top.sv|/) u_read_issue (/,/);/s/(north_open)/(north_live)/"
  "rdresp_ready|rtl/top/ivfs_top.sv|/) u_stream_buffer (/,/);/s/(north_open)/(north_live)/"
  "reg_ack|rtl/top/ivfs_top.sv|s/reg_ack = register_ack & register_open;/reg_ack = register_ack;/"
  "dma_west_ready|rtl/top/ivfs_top.sv|s/dma_west_room & west_open;/dma_west_room \& west_live;/"
  "dma_east_valid|rtl/top/ivfs_top.sv|s/dma_slice_valid & east_open;/dma_slice_valid \& east_live;/"
  "probe_ready_hold|rtl/top/ivfs_top.sv|/ivfs_probe u_probe (/,/);/s/(south_open)/(south_live \& ~scan_en)/"
  "fill_ready_hold|rtl/top/ivfs_top.sv|/ivfs_fill u_fill (/,/);/s/(south_open)/(south_live \& ~scan_en)/"
  "result_valid_hold|rtl/top/ivfs_top.sv|s/result_slice_valid & south_open;/result_slice_valid \& south_live \& ~scan_en;/"
  "rdreq_valid_hold|rtl/top/ivfs_top.sv|/) u_read_issue (/,/);/s/(north_open)/(north_live \& ~scan_en)/"
  "rdresp_ready_hold|rtl/top/ivfs_top.sv|/) u_stream_buffer (/,/);/s/(north_open)/(north_live \& ~scan_en)/"
  "reg_ack_hold|rtl/top/ivfs_top.sv|s/reg_ack = register_ack & register_open;/reg_ack = register_ack \& register_reset_n \& ~scan_en;/"
  "dma_west_ready_hold|rtl/top/ivfs_top.sv|s/dma_west_room & west_open;/dma_west_room \& west_live \& ~scan_dma_en;/"
  "dma_east_valid_hold|rtl/top/ivfs_top.sv|s/dma_slice_valid & east_open;/dma_slice_valid \& east_live \& ~scan_dma_en;/"
  "flop_ignored|rtl/top/ivfs_port_isolation.sv|s/port_open = live & isolated_qn & ~scan_en;/port_open = live \& ~scan_en;/"
  "entry_at_edge|rtl/top/ivfs_port_isolation.sv|s/port_open = live & isolated_qn & ~scan_en;/port_open = live \& isolated_qn;/"
  "open_edge_early|rtl/common/ivfs_reset_sync.sv|s/reset_out_n = ~stage3_qn | {COPIES{scan_en}};/reset_out_n = {COPIES{~stage2_qn}} | {COPIES{scan_en}};/"
)

rm -rf "$work"
mkdir -p "$work"
failed=0
killed=0

# Copy the RTL, apply one sed script to one file and list the sources
prepare() {
  local name=$1
  local file=$2
  local script=$3
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  if [ -n "$file" ]; then
    sed "$script" "$file" > "$work/$name/$file"
    if [ "$(diff "$file" "$work/$name/$file" | grep -c '^>')" -ne 1 ]; then
      echo "[isolation-mutants] FAIL: $name does not change exactly one line of $file"
      return 1
    fi
    diff -u "$file" "$work/$name/$file" > "$work/$name/mutant.diff" || true
  fi
  for source in "${sources[@]}"; do
    case $source in
      rtl/*) echo "$work/$name/$source" ;;
      *) echo "$source" ;;
    esac
  done > "$work/$name/sources.f"
}

# Run the shift checks on a prepared copy and give its BENCH line
run() {
  local name=$1
  local command=${simulate//\{files\}/$work/$name/sources.f}
  command=${command//\{plusargs\}/$plusargs}
  echo "$command" > "$work/$name/command.txt"
  timeout "$run_seconds" bash -c "$command" > "$work/$name/run.log" 2>&1 || true
  grep -m1 "^BENCH \(PASS\|FAIL\)" "$work/$name/run.log" || true
}

# The unchanged copy must pass, or the mutants' failures prove nothing
echo "[isolation-mutants] unchanged RTL: running"
prepare unchanged "" ""
verdict=$(run unchanged)
if [ "$verdict" != "BENCH PASS" ]; then
  tail -5 "$work/unchanged/run.log"
  echo "[isolation-mutants] FAIL: the unchanged RTL gives \"${verdict:-no BENCH line}\", see $work/unchanged/run.log"
  exit 1
fi
echo "[isolation-mutants] unchanged RTL: $verdict"

for mutant in "${mutants[@]}"; do
  IFS='|' read -r name file script <<< "$mutant"
  echo "[isolation-mutants] $name: running ($file)"
  if ! prepare "$name" "$file" "$script"; then
    failed=$((failed + 1))
    continue
  fi
  verdict=$(run "$name")
  case $verdict in
    "BENCH FAIL"*)
      killed=$((killed + 1))
      echo "[isolation-mutants] $name: killed, $verdict"
      ;;
    "BENCH PASS")
      failed=$((failed + 1))
      echo "[isolation-mutants] FAIL: $name survives"
      ;;
    *)
      failed=$((failed + 1))
      tail -5 "$work/$name/run.log"
      echo "[isolation-mutants] FAIL: $name did not run to a verdict, see $work/$name/run.log"
      ;;
  esac
done

echo "[isolation-mutants] $killed of ${#mutants[@]} mutants killed, $failed failed"
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[isolation-mutants] PASS: the shift checks fail on every mutant"
