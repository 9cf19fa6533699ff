#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

cases_current() {
    python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

tile_place=build/flow/compositor_tile/results/asap7/compositor_tile/base/3_place.odb
top_synth=build/flow/compositor/results/asap7/compositor/base/1_2_yosys.v

# scan_en timed in the shift mode; the top's tile scan_en pins are judged against the tile's slow view
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_synth_db=build/flow/compositor/results/asap7/compositor/base/1_synth.odb
tile_views=build/flow/compositor_tile/results/asap7/compositor_tile/base
sram_views=$(printf "$FLOW_HOME/platforms/asap7/lib/NLDM/%s.lib " fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64)
scan_en_check() {
    env "$@" openroad -exit -no_init -threads 1 scripts/check_scan_en.tcl
}

# function checks beside the tile's flow, which takes eight cores
function_checks() {
    passed=0
    failed=0
    failures=""
    step tile-function signoff run signoff/compositor_tile.toml --only lock,design,bench,mutants,coverage --out "$out/tile-function"
    step top-function signoff run signoff/compositor.toml --only lock,design,bench,mutants,coverage --out "$out/top-function"
    step four-state scripts/four_state.sh
    step bench-layers3 scripts/bench_layers3.sh
    echo "$passed $failed$failures" > "$out/function.counts"
}

step model python3 model/test_model.py
step cases cases_current
step copies scripts/check_copies.sh

function_checks > "$out/function.summary" &
function_job=$!

step tile-flow make --no-print-directory ci-flow
step tile-scan-en scan_en_check CHECK_DATABASE="$tile_place" CHECK_SDC=constraints/compositor_tile_shift.sdc
step tile-abstract make --no-print-directory tile-abstract
step tile-early signoff run signoff/compositor_tile.toml --early "$tile_place" --out "$out/tile-early"
step top-synth make --no-print-directory top-synth
step top-scan-en scan_en_check CHECK_DATABASE="$top_synth_db" CHECK_SDC=constraints/compositor_shift.sdc \
    CHECK_LIBERTY="$sram_views $tile_views/compositor_tile_slow.lib"
step top-early signoff run signoff/compositor.toml --early "$top_synth" --out "$out/top-early"

wait "$function_job"
cat "$out/function.summary"
if [ -s "$out/function.counts" ]; then
    read -r function_passed function_failed function_failures < "$out/function.counts"
    passed=$((passed + function_passed))
    failed=$((failed + function_failed))
    failures="$failures ${function_failures:-}"
else
    failed=$((failed + 1))
    failures="$failures function-checks"
fi

[ "$failed" -eq 0 ] || echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
