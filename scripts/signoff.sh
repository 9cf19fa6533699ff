#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/signoff-steps
mkdir -p "$out"
source scripts/steps.sh

flow=build/flow
tile=$flow/compositor_tile/results/asap7/compositor_tile/base
top=$flow/compositor/results/asap7/compositor/base
openroad_check() {
    local script=$1
    shift
    env "$@" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" openroad -exit -no_init -threads 1 "$script"
}

# tile, then the top on the tile's views from its routed database
step tile-gds make --no-print-directory tile-final
step tile-views make --no-print-directory tile-abstract TILE_STAGE=6_final
step tile-signoff signoff run signoff/compositor_tile.toml
step top-gds make --no-print-directory top-final
step top-signoff signoff run signoff/compositor.toml

# own checks; the outline and its utilization are judged on the placed databases
step scan-shift-tile make --no-print-directory scan-shift-tile
step scan-shift-top make --no-print-directory scan-shift-top
step flat-timing make --no-print-directory flat-timing
step floorplan-tile openroad_check scripts/check_floorplan.tcl CHECK_DATABASE=$tile/3_place.odb CHECK_CONFIG=flow/compositor_tile/config.mk
step floorplan-top openroad_check scripts/check_floorplan.tcl CHECK_DATABASE=$top/3_place.odb CHECK_CONFIG=flow/compositor/config.mk
step slvt-tile openroad_check scripts/check_slvt.tcl CHECK_DATABASE=$tile/6_final.odb
step slvt-top openroad_check scripts/check_slvt.tcl CHECK_DATABASE=$top/6_final.odb
step fanout-tile openroad_check scripts/check_fanout.tcl CHECK_DATABASE=$tile/6_final.odb
step fanout-top openroad_check scripts/check_fanout.tcl CHECK_DATABASE=$top/6_final.odb
step stage-table openroad_check scripts/stage_table.tcl CHECK_DATABASE=$tile/6_final.odb \
    CHECK_SDC=constraints/compositor_tile_func.sdc CHECK_SPEF=$tile/6_final.spef
step four-state scripts/four_state.sh

[ "$failed" -eq 0 ] || echo "failed:$failures"
echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
