#!/bin/bash
# Usage: scripts/scan_sim.sh NETLIST CELLS FOLDER
set -euo pipefail
netlist=$1
cells=$2
folder=$3

for tool in python3 iverilog vvp; do
    command -v $tool >/dev/null || { echo "scan_sim: $tool not found"; exit 1; }
done
for file in "$netlist" "$cells" tb/scan_shift_tb.sv scripts/scan_chains.py; do
    test -s "$file" || { echo "scan_sim: no $file"; exit 1; }
done
mkdir -p "$folder"
rm -f "$folder"/chains.svh "$folder"/scan.vvp "$folder"/*.log

# TRACE
# A broken chain fails here, and the shift is not run.
python3 scripts/scan_chains.py "$netlist" "$folder"/chains.svh --order "$folder"/order.txt \
    2>&1 | tee "$folder"/trace.log

# SHIFT
iverilog -g2012 -o "$folder"/scan.vvp -I "$folder" -s scan_shift_tb \
    tb/scan_shift_tb.sv "$netlist" "$cells" > "$folder"/compile.log 2>&1 || {
    cat "$folder"/compile.log
    echo "scan_sim: compile failed"
    exit 1
}
vvp -n "$folder"/scan.vvp 2>&1 | grep -v "^warning: ce_in=1" | tee "$folder"/shift.log
grep -q "^SCAN SHIFT PASS" "$folder"/shift.log
