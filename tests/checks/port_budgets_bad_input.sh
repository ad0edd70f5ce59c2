#!/usr/bin/env bash
# Port budget table on a copy of the reports with one slack cut below the target
set -euo pipefail
reports=$1
target=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Cut the slack of the first input group to 1 ps
echo "[port-budgets-bad] damaging a copy of $reports"
cp "$reports"/*.rpt "$work/"
awk '/slack \(/ && !cut { sub(/^ *-?[0-9.]+/, "   1.00"); cut = 1 } { print }' "$reports/rdresp_in_max.rpt" > "$work/rdresp_in_max.rpt"
if cmp -s "$reports/rdresp_in_max.rpt" "$work/rdresp_in_max.rpt"; then
  echo "[port-budgets-bad] FAIL: the damage changed nothing"
  exit 1
fi

# Expect the table to fail on it
if python3 scripts/port_budget_table.py --reports "$work" --min-slack "$target" > "$work/log" 2>&1; then
  echo "[port-budgets-bad] FAIL: the table passed a slack of 1 ps"
  exit 1
fi
grep "FAIL" "$work/log"
echo "[port-budgets-bad] PASS: the table failed on the damaged reports"
