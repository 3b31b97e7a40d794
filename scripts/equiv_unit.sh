#!/usr/bin/env bash
# Usage: scripts/equiv_unit.sh REVISION TOP FILE... [-- DAMAGE.sed]
# Proves the unit TOP of the working tree equal to the same files at REVISION.
# A sed script after "--" is applied to the working copy first, to see the check fail.
# EQUIV_LIBRARY names files read on both sides unchanged, such as black boxes.
set -euo pipefail

revision=$1 top=$2
shift 2
files=()
damage=
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then damage=$2; break; fi
  files+=("$1")
  shift
done
seq=${EQUIV_SEQ:-2}
library=${EQUIV_LIBRARY:-}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/gold" "$work/gate"
for file in "${files[@]}"; do
  git show "$revision:$file" > "$work/gold/$(basename "$file")"
  cp "$file" "$work/gate/$(basename "$file")"
done
if [ -n "$damage" ]; then
  cp -r "$work/gate" "$work/undamaged"
  sed -i -f "$damage" "$work"/gate/*
  if diff -rq "$work/undamaged" "$work/gate" > /dev/null; then
    echo "equiv_unit: the damage in $damage changed nothing"
    exit 1
  fi
fi

gold_files=$(for file in "${files[@]}"; do printf '%s ' "$work/gold/$(basename "$file")"; done)
gate_files=$(for file in "${files[@]}"; do printf '%s ' "$work/gate/$(basename "$file")"; done)

cat > "$work/equiv.ys" <<YOSYS
read_slang -D SYNTHESIS --top $top --ignore-assertions $library $gold_files
hierarchy -top $top
proc
flatten
memory
opt_clean
rename $top gold
design -stash gold

read_slang -D SYNTHESIS --top $top --ignore-assertions $library $gate_files
hierarchy -top $top
proc
flatten
memory
opt_clean
rename $top gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq $seq
equiv_induct
equiv_status -assert
YOSYS

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
  grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven" "$work/equiv.log" || true
  echo "equiv_unit: $top PASS"
else
  grep -E "Found [0-9]+ \\\$equiv cells|Of those cells|unproven|ERROR" "$work/equiv.log" | head -20 || true
  echo "equiv_unit: $top FAIL"
  exit 1
fi
