#!/bin/bash
# Equivalence of a mutated RTL copy
# Words: wrapper top (mutant_equiv_history or mutant_equiv_readers), folder of the mutated RTL, work folder.
# Environment: PLATFORM_DIR, MUTANT_THREADS, MUTANT_WALL.
set -u -o pipefail
top=$1
mutant=$2
work=$3
threads=${MUTANT_THREADS:-2}
wall=${MUTANT_WALL:-3600}
nldm=$PLATFORM_DIR/lib/NLDM
sources="ttp_pkg ttp_clock_gate ttp_sram_256x64 ttp_history_column ttp_history ttp_accept ttp_readout_buffer ttp_readout"

# The memory columns and the output buffer hold no slot state and are compared at their pins.
boxes="--blackbox ttp_history_column --blackbox ttp_readout_buffer --boxes-by-parameters"

rm -rf "$work"
mkdir -p "$work/in"
golden_files=()
mutant_files=()
for name in $sources; do
    golden_files+=("rtl/$name.sv")
    mutant_files+=("$mutant/$name.sv")
done

# Write the reference from the design's own RTL
echo "$top: reference of rtl/"
gatesyn ref --top "$top" --lib "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" --lib "$nldm/fakeram_256x64.lib" \
    $boxes --threads "$threads" -o "$work/in/golden.v" --findings "$work/in/golden.findings" \
    "${golden_files[@]}" tools/mutant_equiv.sv > "$work/reference.log" 2>&1 || { tail -5 "$work/reference.log"; exit 5; }

# Synthesize the mutated copy
# The stage netlists and kept registers are left out, because the search stalled on them and passed
# without them.
echo "$top: synthesis of $mutant"
libs=()
for vt in RVT LVT; do
    for group in SIMPLE AO OA INVBUF SEQ; do
        libs+=(--lib "$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)")
    done
done
gatesyn --top "$top" "${libs[@]}" --lib "$nldm/fakeram_256x64.lib" $boxes --same-polarity \
    --threads "$threads" -o "$work/in/net.v" \
    "${mutant_files[@]}" tools/mutant_equiv.sv > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; exit 5; }

# Write the job
# Registers that no reset sets power up alike in both designs, which is the checker's default. Two reset
# cycles are far below the core reset's minimum.
liberty=$(ls "$nldm"/asap7sc7p5t_*VT_SS_nldm_2*.lib* | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/net.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty, '$nldm/fakeram_256x64.lib']
mode: reset
reset: {rst: 1}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: [core_clk]
report_json: report.json
log_file: check.log
threads: $threads
budget_wall_s: $wall
EOF

# Prove, in the real folder, since the checker refuses linked paths
echo "$top: equivalence, at most $wall s"
start=$SECONDS
cd "$(realpath "$work")" || exit 5
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict:" run.log | sed 's/^.*Verdict:/Verdict:/' | cut -c1-400
echo "$top: exit $status in $((SECONDS - start)) s"
exit $status
