#!/usr/bin/env bash
# View timing check on damaged copies of its port reports and constraints
set -euo pipefail
args=("$@")
value_of() {
  local index
  for ((index = 0; index < ${#args[@]}; index++)); do
    if [ "${args[$index]}" = "$1" ]; then
      echo "${args[$((index + 1))]}"
      return
    fi
  done
}
level=$(value_of --level)
mode=$(value_of --mode)
mode=${mode:-func}
reports=$(value_of --reports)
sdc_dir=$(value_of --sdc-dir)
corner=$(value_of --corner)
constraints=${level}_${mode}_${corner}.sdc
bounds_prefix=${level}_resets
if [ "$mode" != func ]; then
  bounds_prefix=${level}_${mode}_resets
fi
damaged_model=${VIEWS_DAMAGED_MODEL:-}
if [ "$mode" != func ] && [ -z "$damaged_model" ]; then
  echo "[views-timing-bad] FAIL: the $mode read-back needs VIEWS_DAMAGED_MODEL, the report of a damaged model"
  exit 1
fi
for path in "$reports/${corner}_model.txt" "$reports/${corner}_flat.txt" "$reports/${corner}_layout.txt" \
    "$reports/${corner}_reference.txt" "$sdc_dir/$constraints" ${damaged_model:+"$damaged_model"}; do
  if [ ! -f "$path" ]; then
    echo "[views-timing-bad] FAIL: $path is missing"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Copy the reports and constraints, with the folders replaced
copy() {
  mkdir -p "$work/$1/reports" "$work/$1/sdc"
  cp "$reports"/*.txt "$work/$1/reports/"
  cp "$sdc_dir/${level}_${mode}"_*.sdc "$work/$1/sdc/"
  if [[ " ${args[*]} " == *" --bounds "* ]]; then
    cp "$sdc_dir/${bounds_prefix}"_*.sdc "$work/$1/sdc/"
  fi
}
judge() {
  local folder=$1
  shift
  local replaced=()
  local index
  for ((index = 0; index < ${#args[@]}; index++)); do
    case "${args[$((index - 1))]:-}" in
      --reports) replaced+=("$folder/reports") ;;
      --sdc-dir) replaced+=("$folder/sdc") ;;
      *) replaced+=("${args[$index]}") ;;
    esac
  done
  python3 checks/views_timing.py "${replaced[@]}" "$@"
}

# Expect the check to fail on a copy, for the reason given
expect_failure() {
  local name=$1
  local reason=$2
  if judge "$work/$name" "${@:3}" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"
    echo "[views-timing-bad] FAIL: $name passed"
    failed=1
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "[views-timing-bad] FAIL: $name failed, but not for \"$reason\""
    failed=1
  else
    echo "[views-timing-bad] $name fails as it should"
  fi
}

# Stop before any damage where the clean copies already fail
echo "[views-timing-bad] judging clean copies of the $level $mode reports"
copy clean
if ! judge "$work/clean" > "$work/clean.log" 2>&1; then
  grep -e " FAIL " -e "^views-timing:" "$work/clean.log" || cat "$work/clean.log"
  echo "[views-timing-bad] FAIL: the check fails the clean copies of the $level $mode reports," \
    "so no damaged copy is made"
  exit 1
fi
echo "[views-timing-bad] the check passes the clean copies"

# Slow the model's first timed input by 20 ps
copy slow_input
awk '$1 == "port" && $3 == "input" && $5 !~ /e\+/ && !done { $5 -= 20; done = 1 } { print }' \
  "$reports/${corner}_model.txt" > "$work/slow_input/reports/${corner}_model.txt"
expect_failure slow_input "FAIL $corner setup model inputs"

# Let the model miss an input's hold budget
copy budget
awk '$1 == "port" && $3 == "input" && $7 !~ /e\+/ && !done { $7 = -3.5; done = 1 } { print }' \
  "$reports/${corner}_model.txt" > "$work/budget/reports/${corner}_model.txt"
expect_failure budget "FAIL $corner hold budgets model"

# Let an output go 1 ps below 0 with the plain numbers, within the clock credit that they lose
copy plain_output
awk '$1 == "port" && $3 == "output" && $5 !~ /e\+/ && !done { $5 = -1.0; done = 1 } { print }' \
  "$reports/${corner}_flat.txt" > "$work/plain_output/reports/${corner}_flat.txt"
expect_failure plain_output "FAIL $corner setup budgets flat"

# Let an input miss its hold budget under the constraints with reference pins
copy reference_budget
awk '$1 == "port" && $3 == "input" && $7 !~ /e\+/ && !done { $7 = -0.5; done = 1 } { print }' \
  "$reports/${corner}_reference.txt" > "$work/reference_budget/reports/${corner}_reference.txt"
expect_failure reference_budget "FAIL $corner hold budgets reference"

# Leave out the report of the constraints with reference pins
copy no_reference
rm "$work/no_reference/reports/${corner}_reference.txt"
expect_failure no_reference "${corner}_reference.txt is missing"

# Claim port bounds that were not written, and bounds for a port without an exception
copy no_bounds
rm -f "$work/no_bounds/sdc/${bounds_prefix}"_*.sdc
expect_failure no_bounds "${bounds_prefix}_${corner}.sdc is missing" --bounds
copy stray_bound
printf 'set_max_delay 700.0000 -ignore_clock_latency -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == %s"] -filter "lib_pin_name == stray"]\n' \
  "$level" > "$work/stray_bound/sdc/${bounds_prefix}_${corner}.sdc"
expect_failure stray_bound "FAIL $corner port bounds" --bounds

# Cut the flat report short
copy cut_short
sed -i '/^end$/d' "$work/cut_short/reports/${corner}_flat.txt"
expect_failure cut_short "has no end line"

# Leave a reference pin in the constraints
copy reference
sed -i '0,/^set_input_delay/s/^\(set_input_delay [^[]*\)/\1-reference_pin [get_pins {x\/CLK}] /' \
  "$work/reference/sdc/$constraints"
expect_failure reference "still holds a reference"

# Leave out the model's report
copy no_model
rm "$work/no_model/reports/${corner}_model.txt"
expect_failure no_model "${corner}_model.txt is missing"

# Drop the notes of the shift enables' worst paths
if [[ " ${args[*]} " == *" --enable "* ]]; then
  copy no_enable_note
  sed -i '/ to registers: setup slack /d' "$work/no_enable_note/sdc/$constraints"
  expect_failure no_enable_note "notes no setup path from"
fi

# Time a copy of the model with one output arc slower
if [ -n "$damaged_model" ]; then
  copy slow_arc
  cp "$damaged_model" "$work/slow_arc/reports/${corner}_model.txt"
  expect_failure slow_arc "FAIL $corner setup model outputs"
fi

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[views-timing-bad] PASS: the check failed on every damaged input"
