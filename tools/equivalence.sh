#!/usr/bin/env bash
# Equivalence of the final netlist with the RTL

# Usage: tools/equivalence.sh [--fault] RUN_DIR
#   Runs from the root of the repository. Without --fault, the final netlist of build/flow/final.def is proved
#   against the RTL in RUN_DIR. With --fault, the inputs of that run get one gate changed, and the check has to
#   find the difference.
set -euo pipefail

fault=0
if [[ ${1:-} == --fault ]]; then
    fault=1
    shift
fi
[[ $# -eq 1 ]] || { echo "usage: tools/equivalence.sh [--fault] RUN_DIR" >&2; exit 2; }
run_dir=$1
checker=${EQUIVALENCE:-eqcheck --config}
wall_seconds=${EQUIVALENCE_WALL:-300}
threads=${THREADS:-8}
layout=build/flow/final.def
synthesis_netlist=build/synth/plb.v
libraries=build/grade/liberty_ss.txt

fail() {
    echo "equivalence: FAIL: $*"
    exit 1
}

# Real run folder
# The checker refuses any path through a symbolic link, and inputs in its own working folder, so it runs in the
# real path of the run folder with its inputs one folder below.
mkdir -p "$run_dir"
run_dir=$(cd "$run_dir" && pwd -P)
inputs=$run_dir/in

# Write the job file
# Arguments: job file, candidate netlist, report, log.
write_job() {
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['$2', 'in/ref.v.boxes']"
        echo "verilog_design1_top: 'plb'"
        echo "verilog_design2_top: 'plb'"
        echo "liberty_files: [$(sed "s/.*/'&'/" "$inputs/liberty.txt" | paste -sd, - | sed 's/,/, /g')]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['core_clk', 'ring_clk']"
        echo "control_rule: off"
        echo "constants: {scan_en: 0, test_mode: 0}"
        echo "hints: ['in/synth/stages']"
        echo "threads: $threads"
        echo "budget_wall_s: $wall_seconds"
        echo "report_json: $3"
        echo "log_file: $4"
    } > "$1"
}

# Run the checker on one job
# Prints the verdict and leaves the exit code in $status.
run_check() {
    local job=$1 report=$2 log=$3
    rm -f "$run_dir/$report" "$run_dir/$log"
    echo "equivalence: checking $job (budget ${wall_seconds} s, $threads threads)"
    status=0
    (cd "$run_dir" && $checker "$job" > "${job%.yaml}.out" 2>&1) || status=$?
    grep -h 'Verdict:' "$run_dir/${job%.yaml}.out" | sed 's/^.*\] Verdict:/equivalence: verdict:/' || true
}

# Show the fault run
if ((fault)); then
    for file in ref.v ref.v.boxes net.v liberty.txt synth/stages/hints.lec; do
        [[ -f $inputs/$file ]] || fail "$inputs/$file is missing; run the equivalence check first"
    done

    # Change one gate
    # An AND2 of synthesis (named _N_) becomes an OR2, so the fault sits in functional logic and not in a buffer,
    # the clock tree or the scan chains of the layout.
    read -r gate registers < <(python3 tools/fault_gate.py "$inputs/net.v") || fail "no gate to change"
    sed "0,/^\( *\)AND2x2\(_ASAP7_75t_S\?L\) $gate /s//\1OR2x2\2 $gate /" "$inputs/net.v" > "$inputs/fault.v"
    changed=$(diff "$inputs/net.v" "$inputs/fault.v" | grep -c '^>' || true)
    [[ $changed -eq 1 ]] || fail "expected one changed line in the faulty netlist, found $changed"
    echo "equivalence: gate $gate changed from AND2 to OR2 in $inputs/fault.v, $registers register from a port"

    write_job "$run_dir/fault.yaml" in/fault.v fault.json fault.log
    run_check fault.yaml fault.json fault.log
    grep -h 'Found difference for' "$run_dir/fault.out" | sed 's/^.*\] Found/equivalence: found/' || true
    if [[ $status -eq 1 ]]; then
        echo "equivalence: PASS: the check found the changed gate (exit 1)"
        exit 0
    fi
    fail "the check ended with exit $status on a netlist with a changed gate; it has to find the difference (exit 1)"
fi

# Check the inputs
for file in design.json tools/synth.tcl tools/synth_stages.tcl tools/final_netlist.tcl tools/fault_gate.py $layout $synthesis_netlist $libraries; do
    [[ -f $file ]] || fail "$file is missing"
done
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
rm -rf "$inputs"
mkdir -p "$inputs"
cp $libraries "$inputs/liberty.txt"
start=$SECONDS

# Synthesize again with the stages
# Synthesis gives the same netlist byte for byte, so the stages describe the netlist that was laid out.
echo "equivalence: synthesis with stages into $inputs/synth"
gatesyn tools/synth_stages.tcl "$inputs/synth" > "$run_dir/synth.log" 2>&1 \
    || { tail -20 "$run_dir/synth.log"; fail "synthesis with stages"; }
[[ -f $inputs/synth/stages/hints.lec ]] || fail "synthesis wrote no stages"
if ! cmp -s "$inputs/synth/plb.v" $synthesis_netlist; then
    echo "equivalence: warning: the netlist of this synthesis differs from $synthesis_netlist; the stages guide less"
fi

# Write the reference
# The RTL ties scan_out to 0 and the layout drives it from the chains, so the port is left out on both sides.
echo "equivalence: reference of ${#sources[@]} source files"
library_options=()
while read -r library; do library_options+=(--lib "$library"); done < $libraries
gatesyn ref --top plb "${library_options[@]}" --ignore-assertions --remove-port scan_out \
    -o "$inputs/ref.v" --findings "$inputs/ref.findings" "${sources[@]}" > "$run_dir/ref.log" 2>&1 \
    || { tail -20 "$run_dir/ref.log"; fail "reference"; }
if grep -q '^stop' "$inputs/ref.findings"; then
    fail "the reference was not written: $(grep '^stop' "$inputs/ref.findings")"
fi
echo "equivalence: reference findings: $(cut -d' ' -f1 "$inputs/ref.findings" | sort | uniq -c | awk '{printf "%s%s %s", sep, $1, $2; sep=", "}')"

# Write the final netlist
echo "equivalence: final netlist from $layout"
NETLIST_DEF=$layout NETLIST_OUT=$inputs/final.v openroad -no_init -no_splash -threads "$threads" -exit \
    tools/final_netlist.tcl > "$run_dir/netlist.log" 2>&1 || { tail -20 "$run_dir/netlist.log"; fail "final netlist"; }
grep '^netlist:' "$run_dir/netlist.log" | sed 's/^netlist:/equivalence:/'

# Take scan_out off a copy
python3 - "$inputs/final.v" "$inputs/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()

# A hold buffer may drive the port itself: leave its output open
cut = re.findall(r"\.\w+\(scan_out\[(\d+)\]\)", text)
text = re.sub(r"\.(\w+)\(scan_out\[(\d+)\]\)", r".\1(scan_out_\2_open)", text)
open_wires = "".join(f" wire scan_out_{bit}_open;\n" for bit in cut)

text, header = re.subn(r",\n(\s*)scan_out\);", ");", text, count=1)
text, declaration = re.subn(r"^ *output \[7:0\] scan_out;\n", open_wires, text, count=1, flags=re.M)
text, drivers = re.subn(r"^ *assign scan_out\[\d+\] = \S+;\n", "", text, flags=re.M)
if (header, declaration, drivers + len(cut)) != (1, 1, 8) or "scan_out[" in text:
    sys.exit(f"equivalence: scan_out not found as expected ({header}, {declaration}, {drivers}, {len(cut)})")
open(sys.argv[2], "w").write(text)
print("equivalence: scan_out taken off the netlist")
EOF

# Prove
write_job "$run_dir/final.yaml" in/net.v final.json final.log
run_check final.yaml final.json final.log
if [[ $status -ne 0 ]]; then
    tail -20 "$run_dir/final.out"
    case $status in
        1) fail "the netlist differs from the RTL (exit 1)" ;;
        2) fail "no answer within the budget (exit 2)" ;;
        *) fail "the checker refused or could not run (exit $status)" ;;
    esac
fi

# Report the proof
[[ -f $run_dir/final.json ]] || fail "the checker wrote no report"
python3 - "$run_dir/final.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0:
    sys.exit(f"equivalence: FAIL: the report says {report['verdict']}")
counted = report["counted"]
comparison = report["comparison"]
golden, candidate = report["designs"]
print(f"equivalence: {comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points "
      f"compared: {counted['outputs_compared']} output bits, {counted['box_pins_compared']} macro pins")
print(f"equivalence: registers {counted['stores'][0]} in the RTL, {counted['stores'][1]} in the netlist, free")
for assumption in report["assumes"]:
    print(f"equivalence: assumes {assumption}")
print(f"equivalence: {report['resources']['wall_s']:.0f} s, {report['resources']['peak_rss_mb']} MB")
EOF
echo "equivalence: PASS in $((SECONDS - start)) s: the final netlist is equivalent to the RTL"
