#!/usr/bin/env bash
# Mutant proof with gatesyn and eqcheck
set -euo pipefail

usage="usage: prove_mutant.sh --name NAME --top MODULE --patch FILE --work DIR
       --rtl FILE... [--source FILE]... [--lib FILE]... [--clock NAME]...
       [--reset NAME=LEVEL --reset-cycles N] [--wall SECONDS] [--threads N]"

name=
top=
patch_file=
work=
rtl=()
sources=()
libs=()
clocks=()
reset=
reset_cycles=2
wall=1800
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --name) name=$2 ;;
    --top) top=$2 ;;
    --patch) patch_file=$2 ;;
    --work) work=$2 ;;
    --rtl) rtl+=("$2") ;;
    --source) sources+=("$2") ;;
    --lib) libs+=("$2") ;;
    --clock) clocks+=("$2") ;;
    --reset) reset=$2 ;;
    --reset-cycles) reset_cycles=$2 ;;
    --wall) wall=$2 ;;
    --threads) threads=$2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift 2
done
if [ -z "$name" ] || [ -z "$top" ] || [ -z "$patch_file" ] || [ -z "$work" ] || [ ${#rtl[@]} -eq 0 ]; then
  echo "$usage"
  exit 2
fi
[ ${#clocks[@]} -gt 0 ] || clocks=(clk)

synth_exe=${SYNTH_EXE:-$(command -v gatesyn || true)}
equiv_exe=${EQUIV_EXE:-$(command -v eqcheck || true)}
template=$(dirname "$0")/equivalence_mutant.yaml
say() { echo "[prove-mutant] $name: $*"; }

# Check the inputs before any work
for tool in "$synth_exe" "$equiv_exe"; do
  if [ ! -x "$tool" ]; then
    say "no verdict: gatesyn or eqcheck is not found"
    exit 1
  fi
done
for file in "$patch_file" "$template" "${rtl[@]}" "${sources[@]}" "${libs[@]}"; do
  if [ ! -f "$file" ]; then
    say "no verdict: $file is missing"
    exit 1
  fi
done

# Copy the RTL for each design and apply the patch to the mutant's copy
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
for design in golden mutant; do
  mkdir -p "$work/$design/in"
  for file in "${rtl[@]}"; do
    mkdir -p "$work/$design/$(dirname "$file")"
    cp "$file" "$work/$design/$file"
  done
done
if ! patch --quiet --forward --fuzz=0 --no-backup-if-mismatch -p1 -d "$work/mutant" < "$patch_file" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  say "no verdict: $patch_file does not apply to the RTL"
  exit 1
fi
if diff -r -q "$work/golden" "$work/mutant" > /dev/null; then
  say "no verdict: $patch_file changes nothing"
  exit 1
fi
say "mutant: $(diff -r "$work/golden" "$work/mutant" | grep '^>' | head -3 | sed 's/^> *//' | tr '\n' ' ')"

lib_paths=()
lib_args=()
for file in "${libs[@]}"; do
  lib_paths+=("$(realpath "$file")")
  lib_args+=(--lib "$(realpath "$file")")
done
shared=()
for file in "${sources[@]}"; do
  shared+=("$(realpath "$file")")
done

# Write the reference and the netlist of each design
for design in golden mutant; do
  folder=$work/$design
  say "writing the $design reference and netlist"
  (cd "$folder" && "$synth_exe" ref --top "$top" "${lib_args[@]}" --threads "$threads" \
      -o in/ref.v --findings in/ref.found "${rtl[@]}" "${shared[@]}") > "$folder/ref.log" 2>&1 \
    || { tail -5 "$folder/ref.log"; say "no verdict: the $design reference failed"; exit 1; }
  (cd "$folder" && "$synth_exe" --top "$top" "${lib_args[@]}" --threads "$threads" \
      --registers keep --provable -o in/net.v "${rtl[@]}" "${shared[@]}") > "$folder/synth.log" 2>&1 \
    || { tail -5 "$folder/synth.log"; say "no verdict: the $design synthesis failed"; exit 1; }
done

# Prove each netlist against the other design's reference
quoted() {
  local out=
  for item in "$@"; do
    out="${out:+$out, }'$item'"
  done
  echo "$out"
}
library_list=$(quoted "${lib_paths[@]}")
clock_list=$(quoted "${clocks[@]}")
if [ -n "$reset" ]; then
  reset_lines="reset: {${reset%%=*}: ${reset##*=}}\nreset_cycles: $reset_cycles"
else
  reset_lines=
fi
failed=0
undecided=0
for pair in golden:mutant mutant:golden; do
  golden=${pair%%:*}
  candidate=${pair##*:}
  job=$work/${golden}_over_$candidate
  mkdir -p "$job/in"
  cp "$work/$golden/in/ref.v" "$work/$golden/in/ref.v.boxes" "$job/in/"
  cp "$work/$candidate/in/net.v" "$job/in/net.v"
  sed -e "s|@TOP@|$top|g" -e "s|@LIBRARIES@|$library_list|" -e "s|@CLOCKS@|$clock_list|" \
      -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" -e "s|@RESET@|$reset_lines|" "$template" \
    | sed '/^$/d' > "$job/job.yaml"
  say "proving the $candidate netlist against the $golden reference"
  set +e
  started=$SECONDS
  (cd "$job" && "$equiv_exe" --config job.yaml > run.log 2>&1)
  status=$?
  set -e
  grep -h "Verdict" "$job/run.log" 2>/dev/null | tail -1 | sed 's/^.*Verdict: /    /' | cut -c1-200 || true
  say "$((SECONDS - started)) s"
  case $status in
    0) say "$candidate over $golden: equivalent" ;;
    1) say "$candidate over $golden: not equivalent"; failed=1 ;;
    *) say "$candidate over $golden: no verdict (exit $status)"; undecided=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  say "not equivalent"
  exit 1
elif [ $undecided -ne 0 ]; then
  say "no verdict"
  exit 1
fi
say "equivalent"
