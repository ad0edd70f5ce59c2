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
tolerance=$(value_of --tolerance)
exact=$(value_of --exact)
corners=()
for ((index = 0; index < ${#args[@]}; index++)); do
  if [ "${args[$index]}" = "--corner" ]; then
    corners+=("${args[$((index + 1))]}")
  fi
done
for path in "$reports/${corner}_model.txt" "$reports/${corner}_flat.txt" "$reports/${corner}_layout.txt" \
    "$reports/${corner}_reference.txt" "$sdc_dir/${level}_func_${corner}.sdc"; do
  if [ ! -f "$path" ]; then
    echo "[views-timing-bad] FAIL: $path is missing"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Copy the reports and constraints of the baseline, with the folders replaced
base="$work/baseline"
mkdir -p "$base/reports" "$base/sdc"
cp "$reports"/*.txt "$base/reports/"
cp "$sdc_dir/${level}"_func_*.sdc "$base/sdc/"
if [[ " ${args[*]} " == *" --bounds "* ]]; then
  cp "$sdc_dir/${level}"_resets_*.sdc "$base/sdc/"
fi
copy() {
  mkdir -p "$work/$1/reports" "$work/$1/sdc"
  cp "$base"/reports/*.txt "$work/$1/reports/"
  cp "$base"/sdc/*.sdc "$work/$1/sdc/"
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

# Replace, in the baseline's reports, each value that reads a model where
# flat timing reads the gates and differs by more than the check allows: the
# model's setup or hold against flat timing (beyond the tolerance), and an
# input's slack on the layout against flat timing (beyond the exact margin),
# since the layout times its partitions by their models. Each replaced value
# is listed.
repair_baseline() {
  python3 - "$base/reports" "${tolerance:-5.0}" "${exact:-0.05}" "${corners[@]}" <<'PYTHON'
import re
import sys

folder, tolerance, exact = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
LINE = re.compile(r"port (\S+) (input|output|bidirect) setup (\S+) hold (\S+)$")


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    ports = {}
    for index, line in enumerate(lines):
        match = LINE.fullmatch(line)
        if match:
            ports[match.group(1)] = (index, match.group(2), {"setup": match.group(3), "hold": match.group(4)})
    return lines, ports


def timed(text):
    value = float(text)
    return abs(value) < 1e20, value


count = 0
for corner in sys.argv[4:]:
    _, flat = read(f"{folder}/{corner}_flat.txt")
    for source, limit, directions in (("model", tolerance, ("input", "output", "bidirect")),
                                      ("layout", exact, ("input",))):
        path = f"{folder}/{corner}_{source}.txt"
        lines, ports = read(path)
        changed = False
        for port, (index, direction, values) in ports.items():
            if port not in flat or direction not in directions:
                continue
            flat_values = flat[port][2]
            for check in ("setup", "hold"):
                (own_timed, own), (flat_timed, reference) = timed(values[check]), timed(flat_values[check])
                if own_timed and flat_timed and abs(own - reference) > limit:
                    print(f"[views-timing-bad] baseline {corner} {source} {port} {check}: {own:.2f} ps replaced "
                          f"by flat timing's {reference:.2f} ps ({own - reference:+.2f} ps, allowed {limit} ps)")
                    values[check] = flat_values[check]
                    changed = True
                    count += 1
            lines[index] = f"port {port} {direction} setup {values['setup']} hold {values['hold']}"
        if changed:
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
print(f"[views-timing-bad] baseline: {count} values replaced")
PYTHON
}

# Judge the unmodified copy first, since the damages are made from a copy that
# passes. Where the real reports fail only because a model reads apart from
# flat timing, the damages are made from a baseline with those values replaced,
# and the final line says so. The real reports are judged by the check itself.
echo "[views-timing-bad] judging an unmodified copy of the $level reports"
if judge "$base" > "$work/unmodified.log" 2>&1; then
  echo "[views-timing-bad] the check passes the unmodified copy, which the damaged copies are made from"
  baseline_note=""
else
  grep -- "FAIL" "$work/unmodified.log" || tail -5 "$work/unmodified.log"
  echo "[views-timing-bad] note: the check FAILS the unmodified copy of the $level reports; its own run reports that"
  if ! grep -q "FAIL" "$work/unmodified.log"; then
    cat "$work/unmodified.log"
    echo "[views-timing-bad] FAIL: the check failed the unmodified copy without naming a failed item"
    exit 1
  fi
  echo "[views-timing-bad] building a baseline without the model's mismatches against flat timing"
  repair_baseline
  if ! judge "$base" > "$work/baseline.log" 2>&1; then
    grep -- "FAIL" "$work/baseline.log" || tail -5 "$work/baseline.log"
    echo "[views-timing-bad] FAIL: the check fails the baseline too, for more than the model's mismatches," \
      "so its failures on the damaged copies would prove nothing"
    exit 1
  fi
  echo "[views-timing-bad] the check passes the baseline, which the damaged copies are made from"
  baseline_note=" (made from a baseline with the model's mismatches replaced; the unmodified reports fail the check)"
fi

# Slow the model's first timed input by 20 ps
copy slow_input
awk '$1 == "port" && $3 == "input" && $5 !~ /e\+/ && !done { $5 -= 20; done = 1 } { print }' \
  "$base/reports/${corner}_model.txt" > "$work/slow_input/reports/${corner}_model.txt"
expect_failure slow_input "FAIL $corner setup model inputs"

# Let the model miss an input's hold budget
copy budget
awk '$1 == "port" && $3 == "input" && $7 !~ /e\+/ && !done { $7 = -3.5; done = 1 } { print }' \
  "$base/reports/${corner}_model.txt" > "$work/budget/reports/${corner}_model.txt"
expect_failure budget "FAIL $corner hold budgets model"

# Let an output go 1 ps below 0 with the plain numbers, within the clock credit that they lose
copy plain_output
awk '$1 == "port" && $3 == "output" && $5 !~ /e\+/ && !done { $5 = -1.0; done = 1 } { print }' \
  "$base/reports/${corner}_flat.txt" > "$work/plain_output/reports/${corner}_flat.txt"
expect_failure plain_output "FAIL $corner setup budgets flat"

# Let an input miss its hold budget under the constraints with reference pins
copy reference_budget
awk '$1 == "port" && $3 == "input" && $7 !~ /e\+/ && !done { $7 = -0.5; done = 1 } { print }' \
  "$base/reports/${corner}_reference.txt" > "$work/reference_budget/reports/${corner}_reference.txt"
expect_failure reference_budget "FAIL $corner hold budgets reference"

# Leave out the report of the constraints with reference pins
copy no_reference
rm "$work/no_reference/reports/${corner}_reference.txt"
expect_failure no_reference "${corner}_reference.txt is missing"

# Claim port bounds that were not written, and bounds for a port without an exception
copy no_bounds
rm -f "$work/no_bounds/sdc/${level}"_resets_*.sdc
expect_failure no_bounds "${level}_resets_${corner}.sdc is missing" --bounds
copy stray_bound
printf 'set_max_delay 700.0000 -ignore_clock_latency -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == %s"] -filter "lib_pin_name == stray"]\n' \
  "$level" > "$work/stray_bound/sdc/${level}_resets_${corner}.sdc"
expect_failure stray_bound "FAIL $corner port bounds" --bounds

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
echo "[views-timing-bad] PASS: the check failed on every damaged input${baseline_note}"
