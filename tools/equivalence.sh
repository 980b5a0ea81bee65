#!/bin/sh
# Equivalence of the placed netlist with the RTL

set -eu
work_dir=$1
netlist=$2
stages_dir=$3
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
budget_s=${EQUIVALENCE_BUDGET_S:-600}
threads=${EQUIVALENCE_THREADS:-4}

# Make the work folder
# eqcheck refuses inputs in its working folder and paths through a symbolic
# link (build/ is one), so the inputs go to inputs/ below the real path.
mkdir -p "$work_dir/inputs"
work_dir=$(realpath "$work_dir")
rm -f "$work_dir/report.json" "$work_dir/eqcheck.log"

# List the slow libraries and the macro views
libraries=$(ls "$lib_dir"/asap7sc7p5t_*_LVT_SS_nldm_*.lib* "$lib_dir"/asap7sc7p5t_*_RVT_SS_nldm_*.lib* \
    "$lib_dir"/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* | grep -v FAKE)
libraries="$libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib"

# Write the reference
# scan_out is left out: the RTL ties it to 0 and the chains drive it.
echo "equivalence: writing the reference of $# RTL files"
library_options=""
for library in $libraries; do
    library_options="$library_options --lib $library"
done
gatesyn ref --top lcal $library_options --remove-port scan_out \
    --findings "$work_dir/inputs/ref.findings" -o "$work_dir/inputs/ref.v" "$@" \
    > "$work_dir/reference.log" 2>&1 || { tail -n 20 "$work_dir/reference.log"; echo "equivalence: the reference failed"; exit 1; }
cp "$netlist" "$work_dir/inputs/netlist.v"

# Copy the synthesis stages
# They come from the synthesis run that wrote the netlist, and only guide
# the search.
rm -rf "$work_dir/inputs/stages"
if [ ! -d "$stages_dir" ]; then
    echo "equivalence: no synthesis stages in $stages_dir"
    exit 1
fi
cp -r "$stages_dir" "$work_dir/inputs/stages"

# Write the job
# Scan is held off and both clocks are listed, so the crossings between them
# go unchecked here (control_rule off); the sign-off crossing check covers
# them. The reset is held for 48 clk_sym cycles, as the specification asks;
# the dividers park after 22. Registers without a reset (mapper stages, mask and
# delay flops) may power up as any value after the reset.
library_list=$(printf "'%s', " $libraries)
{
    echo "input_paths:"
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: 'lcal'"
    echo "verilog_design2_top: 'lcal'"
    echo "liberty_files: [${library_list%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_sym', 'clk_ring']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 48"
    echo "unset_registers: chosen_after_reset"
    echo "hints: ['inputs/stages']"
    echo "budget_wall_s: $budget_s"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work_dir/job.yaml"

# Prove
echo "equivalence: proving $netlist against the RTL, budget $budget_s s"
start=$(date +%s)
status=0
(cd "$work_dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -i "verdict" "$work_dir/run.log" | tail -n 1 || true
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL, exit $status after $seconds s (see $work_dir/run.log)"
    exit 1
fi
echo "equivalence: PASS in $seconds s"
