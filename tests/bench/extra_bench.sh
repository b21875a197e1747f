#!/usr/bin/env bash
# Extra bench runs on the RTL
#
# usage: extra_bench.sh NAME WORK_DIR [SOURCE_DIR]
# NAME is install, pools or marker, for the bench top plb_NAME_tb in tests/bench/plb_NAME_tb.sv. SOURCE_DIR holds
# design.json and the RTL it lists (the repository by default). The runs are those of the bench's
# [[extra_bench]] entry in signoff/plb_1200_lp.toml, which the sign-off command runs only in its coverage and
# mutant checks, so this script runs them on their own, in Verilator as the sign-off command runs benches.

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:?usage: extra_bench.sh NAME WORK_DIR [SOURCE_DIR]}
work=${2:?usage: extra_bench.sh NAME WORK_DIR [SOURCE_DIR]}
source_dir=$(cd "${3:-$repo}" && pwd)
top=plb_${name}_tb
time_limit=300

fail() {
    echo "$name: could not run: $*"
    exit 2
}

[ -f "$repo/tests/bench/$top.sv" ] || fail "no bench tests/bench/$top.sv"

command -v verilator >/dev/null || fail "verilator is not installed"
[ -f "$source_dir/design.json" ] || fail "no design.json in $source_dir"
mkdir -p "$work" || fail "cannot make $work"

# Read the runs and the core period
runs=$(python3 - "$repo/signoff/plb_1200_lp.toml" "$top" <<'PY'
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
benches = [b for b in config.get("extra_bench", []) if b["top"] == sys.argv[2]]
if len(benches) != 1:
    sys.exit(f"no single [[extra_bench]] with top {sys.argv[2]}")
print("\n".join(benches[0]["plusargs"]))
PY
) || fail "cannot read the runs from signoff/plb_1200_lp.toml"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$source_dir/design.json") \
    || fail "cannot read the core period from design.json"

# File list: kit clock gate, SRAM models, RTL, bench package and bench
list=$work/files.f
{
    echo "$repo/sim/kit_cells.sv"
    ls "$repo"/macros/*.sv
    python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$source_dir"
    echo "$repo/tb/plb_tb_pkg.sv"
    echo "$repo/tests/bench/$top.sv"
} > "$list" || fail "cannot write $list"
while read -r file; do
    [ -f "$file" ] || fail "missing $file"
done < "$list"
echo "$name: $(wc -l < "$list") source files from $source_dir, core period $period ns"

# Build the bench
build=$work/obj
rm -rf "$build"
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -j 4 -f "$list" \
    -Mdir "$build" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the bench does not build"; }
[ -x "$build/V$top" ] || fail "the build left no V$top"
echo "$name: built in $((SECONDS - start)) s"

# Run each plusargs entry
failed=0
passed=0
index=0
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    index=$((index + 1))
    log=$work/run$index.log
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout "$time_limit" "$build/V$top" $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "run '$plusargs' ran past $time_limit s"
    # Verilator's own report lines start with a dash and follow the bench's last line
    last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        grep "^$name: " "$log" | tail -2
        echo "$name: pass  $plusargs ($((SECONDS - start)) s, log $log)"
        passed=$((passed + 1))
    elif grep -q 'BENCH FAIL\|Error\|error' "$log"; then
        echo "$name: FAIL  $plusargs (status $status, log $log)"
        grep -m 3 'FAIL\|rror' "$log"
        failed=$((failed + 1))
    else
        tail -20 "$log"
        fail "run '$plusargs' stopped with status $status and no verdict"
    fi
done <<< "$runs"
[ $index -gt 0 ] || fail "no runs"
echo "$name: $passed passed, $failed failed"
[ $failed -eq 0 ]
