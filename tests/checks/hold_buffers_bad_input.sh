#!/usr/bin/env bash
# Hold buffer check on layout copies with renamed cells
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Split the check's arguments into the levels' DEFs and the rest
defs=()
others=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--def" ]; then
    defs+=("$2")
  else
    others+=("$1" "$2")
  fi
  shift 2
done
if [ ${#defs[@]} -eq 0 ]; then
  echo "[hold-bad] FAIL: no --def given"
  exit 1
fi
for path in "${defs[@]}"; do
  if [ ! -f "$path" ]; then
    echo "[hold-bad] FAIL: $path is missing"
    exit 1
  fi
done

# Rewrite the COMPONENTS of every DEF with an awk program into a named copy
make_copies() {
  local name=$1
  local program=$2
  local index
  mkdir -p "$work/$name"
  copies=()
  for index in "${!defs[@]}"; do
    awk "/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} inside && \$1 == \"-\" {$program} {print}" \
      "${defs[index]}" > "$work/$name/level$index.def"
    copies+=(--def "$work/$name/level$index.def")
  done
}

# Expect the check to fail on a copy, and for the reason given
expect_failure() {
  local name=$1
  local reason=$2
  shift 2
  if python3 checks/hold_buffers.py "$@" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"
    echo "[hold-bad] FAIL: $name passed"
    failed=1
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "[hold-bad] FAIL: $name failed, but not for \"$reason\""
    failed=1
  else
    echo "[hold-bad] $name fails as it should"
  fi
}

# Rename every hold buffer away, which the check must pass before hold repair
echo "[hold-bad] renaming the hold buffers of ${defs[*]}"
make_copies clean 'if ($2 ~ /^hold[0-9]+$/) sub(/^hold/, "held", $2)'
clean=("${copies[@]}")
if ! python3 checks/hold_buffers.py "${clean[@]}" "${others[@]}" > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "[hold-bad] FAIL: the check fails a layout without hold buffers, so its other failures prove nothing"
  exit 1
fi

# Expect a failure where hold repair ran and left no hold buffer
expect_failure none_after_repair "has no cell named as a hold buffer" "${clean[@]}" "${others[@]}" --after-hold-repair

# Name every buffer as a hold buffer
make_copies too_many 'if ($3 ~ /^(BUF|HB)/) $2 = "hold" (++count)'
expect_failure too_many "FAIL: hold buffer share under 7%:" "${copies[@]}" "${others[@]}"

# Name an inverter as a hold buffer
make_copies inverter 'if ($3 ~ /^INV/ && !renamed) { $2 = "hold999999"; renamed = 1 }'
expect_failure inverter "is named as a hold buffer but is a INV" "${copies[@]}" "${others[@]}"

# Leave out the LEF of the cells
lefs=()
for ((index = 0; index < ${#others[@]}; index += 2)); do
  if [ "${others[index]}" = "--lef" ] && [[ "${others[index + 1]}" != *asap7sc7p5t_28_R_* ]]; then
    lefs+=(--lef "${others[index + 1]}")
  fi
done
expect_failure no_lef "no LEF for" "${clean[@]}" "${lefs[@]}"

# Leave out the first level's DEF, and give a DEF that does not exist
expect_failure missing_level "no DEF of\|copies in the block" "${clean[@]:2}" "${others[@]}"
expect_failure missing_def "cannot read $work/no_such.def" "${clean[@]}" --def "$work/no_such.def" "${others[@]}"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[hold-bad] PASS: the check failed on every damaged input"
