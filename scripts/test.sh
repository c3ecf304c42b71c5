#!/usr/bin/env bash
# Project checks run by CI
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out/status"
mkdir -p "$out/status"

# Run one named step, keep its log and its outcome
step() {
    local name=$1
    shift
    echo "test: $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo passed > "$out/status/$name"
        echo "test: $name passed in $((SECONDS - start)) s"
    else
        echo failed > "$out/status/$name"
        echo "test: $name FAILED in $((SECONDS - start)) s"
        tail -25 "$out/$name.log"
    fi
}

# Check that a sign-off run ended without a failure
signoff_step() {
    local log=$1
    shift
    signoff "$@" > "$log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|OPEN|N/A|SKIP)|^SIGNOFF" "$log"
    return $status
}

# Compare the committed vectors with freshly generated ones
vectors_current() {
    rm -rf "$out/cases"
    python3 model/gen_vectors.py --out "$out/cases" && diff -r tests/cases "$out/cases"
}

# The same for the layer mask's vectors, from the patched model
mask_vectors_current() {
    rm -rf "$out/mask_cases"
    python3 build/mask/src/model/gen_vectors.py --runs mask --out "$out/mask_cases" && diff -r eco/mask/cases "$out/mask_cases"
}

# Reference model
step model python3 model/test_model.py
step vectors vectors_current

# Function of the released top and of the top with layer masks, then the four-state reset, latency and dropped
# AXI offers on the RTL
# The patched copy holds every released module, so its coverage and mutants stand for both. The released top
# runs its lock, design and bench.
function_checks() {
    step mask_sources make mask-sources
    step mask_model python3 build/mask/src/model/test_model.py
    step mask_vectors mask_vectors_current
    step mask_function signoff_step "$out/mask_function.signoff" run signoff/ttp_top_mask.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/mask_function"
    step reset_rtl make sim-reset-rtl
    step latency make sim-latency
    step axi_dropped make sim-axi-dropped sim-axi-dropped-faults
}

# The released top's lock, design and bench, the tile flow through placement, its equivalence and its floorplan
# targets, the top through placement, the 1.25 GHz grade's tile through placement with its constraints, then the
# tile's function
flow_checks() {
    step top_function signoff_step "$out/top_function.signoff" run signoff/ttp_top.toml --only lock,design,bench -j 8 --out "$out/top_function"
    step tile_place make tile-place
    step tile_equiv make tile-equiv
    step tile_floorplan make tile-check
    step tile_vt make tile-vt
    step tile_early signoff_step "$out/tile_early.signoff" run signoff/ttp_tile.toml --early build/flow/ttp_tile/place/placed.def --out "$out/tile_early"
    step top_place make tile-views top-place
    step top_floorplan make top-check
    step top_vt make top-vt
    step top_early signoff_step "$out/top_early.signoff" run signoff/ttp_top.toml --early build/flow/ttp_top/place/placed.def --out "$out/top_early"
    step grade_tile_place make GRADE=1250mhz tile-place
    step grade_tile_floorplan make GRADE=1250mhz tile-check
    step grade_tile_vt make GRADE=1250mhz tile-vt
    step grade_tile_early signoff_step "$out/grade_tile_early.signoff" run signoff/ttp_tile_1250mhz.toml --early build/1250mhz/flow/ttp_tile/place/placed.def --out "$out/grade_tile_early"
    step tile_function signoff_step "$out/tile_function.signoff" run signoff/ttp_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/tile_function"
}

# Run the two groups side by side
# In a serial run the top's whole function took 838 s, the tile's 293 s and the layout steps 421 s. The function
# runs take eight jobs and the layout flow about as many threads, and neither reads the other's results, so the
# patched top's whole function runs beside the released top's bench, the layout steps and the tile's function.
function_checks &
function_group=$!
flow_checks &
flow_group=$!
wait "$function_group" "$flow_group"

# Count every step, a step without an outcome as failed
steps=(model vectors top_function mask_sources mask_model mask_vectors mask_function tile_function reset_rtl latency axi_dropped tile_place tile_equiv tile_floorplan tile_vt
    tile_early top_place top_floorplan top_vt top_early grade_tile_place grade_tile_floorplan grade_tile_vt grade_tile_early)
passed=0
failed=0
missed=()
for name in "${steps[@]}"; do
    if [ "$(cat "$out/status/$name" 2> /dev/null)" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$name")
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
