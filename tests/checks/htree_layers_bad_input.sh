#!/usr/bin/env bash
# H-tree layer check on the top's global and detailed routes
set -euo pipefail
session=${1:?usage: htree_layers_bad_input.sh SESSION_COMMAND RESULTS_DIR}
results=${2:?usage: htree_layers_bad_input.sh SESSION_COMMAND RESULTS_DIR}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
reach=$(awk '$2 == "HTREE_STUB_REACH" { print $4 }' flow/ivfs_top/config.mk)
allowance=$(awk '$2 == "HTREE_STRAY_MAX" { print $4 }' flow/ivfs_top/config.mk)
if [[ -z $reach || -z $allowance ]]; then
  echo "FAIL: no HTREE_STUB_REACH or HTREE_STRAY_MAX in flow/ivfs_top/config.mk"
  exit 1
fi

# Run the test on one saved stage
run_test() {
  local stage=$1 source=$2
  if [[ ! -f $results/$stage.odb ]]; then
    echo "FAIL: $results/$stage.odb is missing"
    failed=1
    return
  fi
  if TOP_DIR=flow/ivfs_top HTREE_STUB_REACH=$reach HTREE_STRAY_MAX=$allowance TEST_DB=$results/$stage.odb TEST_SOURCE=$source \
    $session tests/checks/htree_layers_bad_input.tcl > "$work/$stage.log" 2>&1 \
    && grep -q '^PASS:' "$work/$stage.log"; then
    grep '^htree layers\|^PASS' "$work/$stage.log"
  else
    grep '^htree layers\|^FAIL\|Error' "$work/$stage.log" || tail -5 "$work/$stage.log"
    failed=1
  fi
}

run_test 5_1_grt guides
run_test 5_route wires
exit $failed
