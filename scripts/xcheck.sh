#!/bin/bash
# Usage: scripts/xcheck.sh FOLDER CELLS SOURCE...
set -euo pipefail
folder=$1
cells=$2
shift 2

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "xcheck: $tool not found"; exit 1; }
done
for file in "$cells" tb/xcheck_tb.sv "$@"; do
    test -s "$file" || { echo "xcheck: no $file"; exit 1; }
done
mkdir -p "$folder"
rm -f "$folder"/xcheck.vvp "$folder"/*.log

# Icarus cannot yet narrow the sensitivity of constant selects in
# always_comb, which changes nothing in a four-state run, so that note is
# dropped from the log.
iverilog -g2012 -o "$folder"/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv "$@" "$cells" \
    > "$folder"/compile.log 2>&1 || {
    grep -v "constant selects in always_" "$folder"/compile.log
    echo "xcheck: compile failed"
    exit 1
}
vvp -n "$folder"/xcheck.vvp 2>&1 | tee "$folder"/xcheck.log
grep -q "^XCHECK PASS" "$folder"/xcheck.log
