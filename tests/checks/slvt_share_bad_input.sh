#!/usr/bin/env bash
# SLVT share check on layout copies with swapped masters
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
  echo "[slvt-bad] FAIL: no --def given"
  exit 1
fi
for path in "${defs[@]}"; do
  if [ ! -f "$path" ]; then
    echo "[slvt-bad] FAIL: $path is missing"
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
  if python3 checks/slvt_share.py "$@" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"
    echo "[slvt-bad] FAIL: $name passed"
    failed=1
  elif ! grep -q -- "$reason" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "[slvt-bad] FAIL: $name failed, but not for \"$reason\""
    failed=1
  else
    echo "[slvt-bad] $name fails as it should"
  fi
}

# Swap every SLVT cell for its RVT twin, which the check must pass
echo "[slvt-bad] swapping the SLVT cells of ${defs[*]} for RVT"
make_copies clean 'sub(/_ASAP7_75t_SL$/, "_ASAP7_75t_R", $3)'
clean=("${copies[@]}")
if ! python3 checks/slvt_share.py "${clean[@]}" "${others[@]}" > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "[slvt-bad] FAIL: the check fails a layout without SLVT cells, so its other failures prove nothing"
  exit 1
fi

# Swap every third cell of the clean copy to SLVT
make_copies third 'sub(/_ASAP7_75t_SL$/, "_ASAP7_75t_R", $3); if ($3 !~ /^(TAPCELL|FILLER|DECAP)/ && (++count) % 3 == 0) sub(/_ASAP7_75t_(R|L)$/, "_ASAP7_75t_SL", $3)'
expect_failure third "FAIL: SLVT share at most 25%:" "${copies[@]}" "${others[@]}"

# Give a cell a master that no LEF holds
make_copies unknown 'if ($3 ~ /^INV/ && !renamed) { $3 = "INVx1_OTHER_KIT"; renamed = 1 }'
expect_failure unknown "no LEF for INVx1_OTHER_KIT" "${copies[@]}" "${others[@]}"

# Leave out the first level's DEF
expect_failure missing_level "no DEF of\|copies in the block" "${clean[@]:2}" "${others[@]}"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "[slvt-bad] PASS: the check failed on every damaged input"
