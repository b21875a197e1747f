#!/usr/bin/env bash
# Scan shift simulation of the final netlist
#
# usage: scan_sim.sh WORK_DIR NETLIST
# SIMULATE_SCAN is the simulator command from tools/tools.mk; it takes the file list last.
# Chain lengths come from the stitching record of the placement stage (or STITCH_LOG), not
# from the netlist, so a netlist whose chains differ from the stitching fails.

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?usage: scan_sim.sh WORK_DIR NETLIST}
netlist=${2:?usage: scan_sim.sh WORK_DIR NETLIST}
stitch_log=${STITCH_LOG:-$repo/build/flow/logs/4_place.log}
libraries=$repo/build/grade/liberty_ss.txt
time_limit=150

fail() {
    echo "scan: could not run: $*"
    exit 2
}

[ -n "${SIMULATE_SCAN:-}" ] || fail "SIMULATE_SCAN is not set"
command -v "${SIMULATE_SCAN%% *}" >/dev/null || fail "${SIMULATE_SCAN%% *} is not installed"
for file in "$netlist" "$stitch_log" "$libraries" "$repo/sim/kit_cells.sv"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# Chain lengths from the stitching
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    length=$(sed -n "s/^flow: chain $chain has \([0-9]*\) flops$/\1/p" "$stitch_log" | tail -1)
    [ -n "$length" ] || fail "no length for chain $chain in $stitch_log"
    echo "scan: chain $chain has $length flops"
    plusargs+=("+chain$chain=$length")
done
flops=$(grep -c '^ *SDFH' "$netlist")
echo "scan: $flops scan flops in $netlist"

# Cell models from Liberty; the clock gates and the SRAMs have models of their own
models=$work/cells.v
python3 "$repo/tests/scan/liberty_models.py" "$netlist" "$libraries" \
    ICGx1_ASAP7_75t_L,ICGx8DC_ASAP7_75t_L,fakeram_256x128,fakeram_256x64,fakeregfile_128x64 "$models" || fail "no cell models"

# File list
list=$work/files.f
{
    echo "$models"
    echo "$repo/sim/kit_cells.sv"
    ls "$repo"/macros/*.sv
    echo "$netlist"
    echo "$repo/tests/scan/plb_scan_tb.sv"
    printf '%s\n' "${plusargs[@]}"
} > "$list" || fail "cannot write $list"

# Simulate
log=$work/scan.log
echo "scan: simulating, log in $log"
start=$SECONDS
timeout "$time_limit" $SIMULATE_SCAN "$list" > "$log" 2>&1
status=$?
grep -o 'scan: .*' "$log"
echo "scan: simulation took $((SECONDS - start)) s"

if [ $status -eq 124 ]; then
    fail "simulation ran past $time_limit s"
fi
if grep -q 'scan: FAIL' "$log"; then
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q 'scan: PASS' "$log"; then
    tail -20 "$log"
    fail "the simulator stopped with status $status and no verdict"
fi
