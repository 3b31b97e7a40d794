#!/bin/bash
# Usage: scripts/scan_sim.sh NETLIST CELLS FOLDER [icarus|verilator]
set -euo pipefail
netlist=$1
cells=$2
folder=$3
simulator=${4:-icarus}
threads=${SIM_THREADS:-3}

case $simulator in
    icarus) tools="python3 iverilog vvp" ;;
    verilator) tools="python3 verilator" ;;
    *) echo "scan_sim: unknown simulator $simulator"; exit 1 ;;
esac
for tool in $tools; do
    command -v $tool >/dev/null || { echo "scan_sim: $tool not found"; exit 1; }
done
for file in "$netlist" "$cells" tb/scan_shift_tb.sv scripts/scan_chains.py; do
    test -s "$file" || { echo "scan_sim: no $file"; exit 1; }
done
mkdir -p "$folder"
rm -rf "$folder"/chains.svh "$folder"/scan.vvp "$folder"/verilator "$folder"/*.log

# TRACE
# A broken chain fails here, and the shift is not run.
python3 scripts/scan_chains.py "$netlist" "$folder"/chains.svh --order "$folder"/order.txt \
    2>&1 | tee "$folder"/trace.log

# SHIFT
if [ "$simulator" = icarus ]; then
    compile=(iverilog -g2012 -o "$folder"/scan.vvp -I "$folder" -s scan_shift_tb
             tb/scan_shift_tb.sv "$netlist" "$cells")
    run=(vvp -n "$folder"/scan.vvp)
else
    compile=(verilator --binary --timing -j "$threads" --build-jobs "$threads" --top-module scan_shift_tb
             -Wno-fatal -Wno-lint -Wno-style -I"$folder" --Mdir "$folder"/verilator -o scan_sim
             tb/scan_shift_tb.sv "$netlist" "$cells")
    run=("$folder"/verilator/scan_sim)
fi
"${compile[@]}" > "$folder"/compile.log 2>&1 || {
    tail -40 "$folder"/compile.log
    echo "scan_sim: compile failed"
    exit 1
}
"${run[@]}" 2>&1 | grep -v "^warning: ce_in=1" | tee "$folder"/shift.log
grep -q "^SCAN SHIFT PASS" "$folder"/shift.log
