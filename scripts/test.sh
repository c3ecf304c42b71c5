#!/usr/bin/env bash
# Project checks run by CI
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
missed=()

# Run one named step, keep its log, count the outcome
step() {
    local name=$1
    shift
    echo "test: $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "test: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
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

# Reference model
step model python3 model/test_model.py
step vectors vectors_current

# Function at both levels
step top_function signoff_step "$out/top_function.signoff" run signoff/ttp_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/top_function"
step tile_function signoff_step "$out/tile_function.signoff" run signoff/ttp_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/tile_function"

# Four-state reset and latency on the RTL
step reset_rtl make sim-reset-rtl
step latency make sim-latency

# Tile flow through placement, its equivalence and its floorplan targets
step tile_place make tile-place
step tile_equiv make tile-equiv
step tile_floorplan make tile-check
step tile_vt make tile-vt
step tile_early signoff_step "$out/tile_early.signoff" run signoff/ttp_tile.toml --early build/flow/ttp_tile/place/placed.def --out "$out/tile_early"

# Top flow through placement with the tiles as blocks
step top_place make tile-views top-place
step top_floorplan make top-check
step top_vt make top-vt
step top_early signoff_step "$out/top_early.signoff" run signoff/ttp_top.toml --early build/flow/ttp_top/place/placed.def --out "$out/top_early"

if [ "$failed" -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
