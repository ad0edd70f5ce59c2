#!/usr/bin/env bash
# Mutant proof on a missing patch, a missing tool and an observable mutant
set -euo pipefail
usage="usage: mutant_proof_bad_input.sh WORK PROVE_COMMAND [ARGUMENTS]..."
work=${1:?$usage}
shift
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
prove=("$@")
rm -rf "$work"
mkdir -p "$work"
failed=0

# Expect the proof to fail on an input, and for the reason given
expect_failure() {
  local name=$1
  local reason=$2
  shift 2
  echo "[mutant-proof-bad] $name: proving"
  if "$@" --name "$name" --work "$work/$name" > "$work/$name.log" 2>&1; then
    tail -5 "$work/$name.log"
    echo "[mutant-proof-bad] FAIL: $name passed"
    failed=1
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    tail -20 "$work/$name.log"
    echo "[mutant-proof-bad] FAIL: $name failed, but not for \"$reason\""
    failed=1
  else
    echo "[mutant-proof-bad] $name fails as it should"
  fi
}

# Write a patch that inverts the drain's pop term of the spare word load, a
# mutant that the bench catches
source=rtl/group/ivfs_drain.sv
mkdir -p "$work/a/rtl/group" "$work/b/rtl/group"
cp "$source" "$work/a/$source"
sed 's/if (drain_out_valid \&\& !out_pop \&\& !spare_valid) begin/if (drain_out_valid \&\& out_pop \&\& !spare_valid) begin/' \
  "$source" > "$work/b/$source"
if cmp -s "$work/a/$source" "$work/b/$source"; then
  echo "[mutant-proof-bad] FAIL: the spare word load is not found in $source"
  exit 1
fi
(cd "$work" && diff -u "a/$source" "b/$source" > observable.patch) || true

expect_failure missing_patch "is missing" "${prove[@]}" --patch "$work/no_such.patch"
expect_failure missing_tool "not found" env EQUIV_EXE="$work/no_such_tool" "${prove[@]}" --patch "$work/observable.patch"
expect_failure observable "observable: not equivalent" "${prove[@]}" --patch "$work/observable.patch"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[mutant-proof-bad] PASS: the proof failed on every bad input"
