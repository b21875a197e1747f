#!/usr/bin/env bash
# Four-state reset check on the RTL
#
# usage: xcheck.sh WORK_DIR [SOURCE_DIR]
# SOURCE_DIR holds design.json and the RTL it lists (the repository by default).
# SIMULATE_XCHECK is the simulator command from tools/tools.mk; it takes the file list, then the plusargs.
#
# Control outputs are those a neighbour acts on without a qualifier: rxN_ready,
# rspN_valid, rspN_marker and ring_out_valid. Each is reset in the RTL, and an
# unknown one after reset would start a false transfer or stall a lane.
# rspN_marker counts because it tells a request from a marker as the transfer
# arrives. Data outputs (rspN_desc, rspN_pool, ring_out_data) are qualified by
# their valid and may stay unknown until first use. scan_out carries flop state
# once the chains are stitched, so it counts as data too.
#
# The clocks run at the period_ns that design.json gives for core_clk and
# ring_clk, handed to the bench as +period_ns and +ring_period_ns. A
# design.json without either stops the check, and so does the bench without
# either plusarg.

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?usage: xcheck.sh WORK_DIR [SOURCE_DIR]}
source_dir=$(cd "${2:-$repo}" && pwd)
time_limit=120

fail() {
    echo "xcheck: could not run: $*"
    exit 2
}

[ -n "${SIMULATE_XCHECK:-}" ] || fail "SIMULATE_XCHECK is not set"
command -v "${SIMULATE_XCHECK%% *}" >/dev/null || fail "${SIMULATE_XCHECK%% *} is not installed"
[ -f "$source_dir/design.json" ] || fail "no design.json in $source_dir"

periods=$(python3 - "$source_dir/design.json" <<'PY'
import json, sys
clocks = {clock.get("port"): clock.get("period_ns") for clock in json.load(open(sys.argv[1])).get("clocks") or []}
for port in ("core_clk", "ring_clk"):
    period = clocks.get(port)
    if isinstance(period, bool) or not isinstance(period, (int, float)) or period <= 0:
        sys.exit(f"design.json gives no period_ns for {port}")
print(clocks["core_clk"], clocks["ring_clk"])
PY
) || fail "cannot read the clock periods from $source_dir/design.json"
read -r core_period ring_period <<< "$periods"

mkdir -p "$work" || fail "cannot make $work"
list=$work/files.f
log=$work/xcheck.log

# File list: kit clock gate, SRAM models, RTL, bench
{
    echo "$repo/sim/kit_cells.sv"
    ls "$repo"/macros/*.sv
    python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$source_dir"
    echo "$repo/tests/xcheck/plb_xcheck_tb.sv"
} > "$list" || fail "cannot write $list"
while read -r file; do
    [ -f "$file" ] || fail "missing $file"
done < "$list"
echo "xcheck: $(wc -l < "$list") source files from $source_dir, core_clk period $core_period ns, ring_clk period $ring_period ns"

# Simulate
echo "xcheck: simulating, log in $log"
start=$SECONDS
timeout "$time_limit" $SIMULATE_XCHECK "$list" +period_ns="$core_period" +ring_period_ns="$ring_period" > "$log" 2>&1
status=$?
grep -o 'xcheck: .*' "$log"
echo "xcheck: simulation took $((SECONDS - start)) s"

if [ $status -eq 124 ]; then
    fail "simulation ran past $time_limit s"
fi
if grep -q 'xcheck: FAIL' "$log"; then
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q 'xcheck: PASS' "$log"; then
    tail -20 "$log"
    fail "the simulator stopped with status $status and no verdict"
fi
