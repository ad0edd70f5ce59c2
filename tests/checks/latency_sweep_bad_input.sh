#!/usr/bin/env bash
# Latency sweep on damaged copies of one run's log
set -euo pipefail
log=$1
latency=$2
seed=${3:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

if [ ! -f "$log" ]; then
  echo "[latency-sweep-bad] FAIL: $log is missing"
  exit 1
fi

# Replay a copy of the log in place of the simulator
sweep() {
  local name=$1
  shift
  python3 scripts/latency_sweep.py --simulate "$*" --work "$work/$name" --jobs 1 "$latency" > "$work/$name.out" 2>&1
}

# Replay it as the draw of one seed, judged against a given limit
draws() {
  local name=$1
  local limit=$2
  shift 2
  python3 scripts/latency_sweep.py --simulate "$*" --work "$work/$name" --jobs 1 --limit "$limit" \
    --seeds "$seed" "$latency" > "$work/$name.out" 2>&1
}

# Expect the sweep to fail on a copy, and for the reason given
expect_failure() {
  local name=$1
  local reason=$2
  local program=$3
  awk "$program" "$log" > "$work/$name.log"
  if cmp -s "$log" "$work/$name.log"; then
    echo "[latency-sweep-bad] FAIL: the damage $name changed nothing"
    failed=1
  elif sweep "$name" cat "$work/$name.log"; then
    cat "$work/$name.out"
    echo "[latency-sweep-bad] FAIL: $name passed"
    failed=1
  elif ! grep -q -- "$reason" "$work/$name.out"; then
    cat "$work/$name.out"
    echo "[latency-sweep-bad] FAIL: $name failed, but not for \"$reason\""
    failed=1
  else
    echo "[latency-sweep-bad] $name fails as it should"
  fi
}

# Replay the log unchanged, which the sweep must pass
echo "[latency-sweep-bad] replaying $log at latency $latency"
cp "$log" "$work/clean.log"
if ! sweep clean cat "$work/clean.log"; then
  cat "$work/clean.out"
  echo "[latency-sweep-bad] FAIL: the sweep fails the unchanged log, so its other failures prove nothing"
  exit 1
fi

# Damage the log one way at a time
expect_failure no_figure "no single list_cycles figure" '!/^FIGURE list_cycles /'
expect_failure list_time "no single list_cycles figure" '/ took [0-9]+ cycles/ && !done { sub(/took [0-9]+/, "took 99999"); done = 1 } { print }'
expect_failure latency_ignored "did not report its latency fixed" '!/memory latency fixed at/'
expect_failure bench_fail "did not pass" '{ sub(/^BENCH PASS/, "BENCH FAIL watchdog"); print }'

# Replay the log as the draw of its seed, at a limit equal to its figure and
# one below it, and with its seed line removed
if [ -n "$seed" ]; then
  echo "[latency-sweep-bad] replaying $log as the draw of seed $seed"
  figure=$(awk '/^FIGURE list_cycles / { print $3 }' "$log")
  if ! draws draw_clean "$figure" cat "$work/clean.log"; then
    cat "$work/draw_clean.out"
    echo "[latency-sweep-bad] FAIL: the draws fail the unchanged log at a limit of $figure"
    failed=1
  else
    echo "[latency-sweep-bad] a draw at the limit passes as it should"
  fi

  if draws draw_above $((figure - 1)) cat "$work/clean.log"; then
    cat "$work/draw_above.out"
    echo "[latency-sweep-bad] FAIL: a draw above the limit passed"
    failed=1
  elif ! grep -q "draws above $((figure - 1)) cycles" "$work/draw_above.out"; then
    cat "$work/draw_above.out"
    echo "[latency-sweep-bad] FAIL: a draw above the limit failed, but not for the limit"
    failed=1
  else
    echo "[latency-sweep-bad] draw_above fails as it should"
  fi

  awk '!/^\[ivfs_tb\] test workload seed /' "$log" > "$work/seed_ignored.log"
  if cmp -s "$log" "$work/seed_ignored.log"; then
    echo "[latency-sweep-bad] FAIL: the damage seed_ignored changed nothing"
    failed=1
  elif draws seed_ignored "$figure" cat "$work/seed_ignored.log"; then
    cat "$work/seed_ignored.out"
    echo "[latency-sweep-bad] FAIL: seed_ignored passed"
    failed=1
  elif ! grep -q "did not report its seed" "$work/seed_ignored.out"; then
    cat "$work/seed_ignored.out"
    echo "[latency-sweep-bad] FAIL: seed_ignored failed, but not for its seed"
    failed=1
  else
    echo "[latency-sweep-bad] seed_ignored fails as it should"
  fi
fi

# Name a simulator that does not exist
if sweep missing "$work/no_simulator" "{plusargs}"; then
  echo "[latency-sweep-bad] FAIL: a missing simulator passed"
  failed=1
elif ! grep -q "cannot start the simulator" "$work/missing.out"; then
  cat "$work/missing.out"
  echo "[latency-sweep-bad] FAIL: a missing simulator failed, but not for its absence"
  failed=1
else
  echo "[latency-sweep-bad] missing simulator fails as it should"
fi

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[latency-sweep-bad] PASS: the sweep failed on every damaged input"
