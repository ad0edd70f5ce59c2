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
reports=$(value_of --reports)
sdc_dir=$(value_of --sdc-dir)
corner=$(value_of --corner)
for path in "$reports/${corner}_model.txt" "$reports/${corner}_flat.txt" "$reports/${corner}_layout.txt" \
    "$sdc_dir/${level}_func_${corner}.sdc"; do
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
  cp "$sdc_dir/${level}"_func_*.sdc "$work/$1/sdc/"
}
judge() {
  local folder=$1
  local replaced=()
  local index
  for ((index = 0; index < ${#args[@]}; index++)); do
    case "${args[$((index - 1))]:-}" in
      --reports) replaced+=("$folder/reports") ;;
      --sdc-dir) replaced+=("$folder/sdc") ;;
      *) replaced+=("${args[$index]}") ;;
    esac
  done
  python3 checks/views_timing.py "${replaced[@]}"
}

# Expect the check to fail on a copy, for the reason given
expect_failure() {
  local name=$1
  local reason=$2
  if judge "$work/$name" > "$work/$name.log" 2>&1; then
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

echo "[views-timing-bad] judging clean copies of the $level reports"
copy clean
if ! judge "$work/clean" > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "[views-timing-bad] FAIL: the check fails the clean copies, so its other failures prove nothing"
  exit 1
fi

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

# Cut the flat report short
copy cut_short
sed -i '/^end$/d' "$work/cut_short/reports/${corner}_flat.txt"
expect_failure cut_short "has no end line"

# Leave a reference pin in the constraints
copy reference
sed -i '0,/^set_input_delay/s/^\(set_input_delay [^[]*\)/\1-reference_pin [get_pins {x\/CLK}] /' \
  "$work/reference/sdc/${level}_func_${corner}.sdc"
expect_failure reference "still holds a reference"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[views-timing-bad] PASS: the check failed on every damaged input"
