#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export LC_ALL=C
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

usage="usage: scripts/signoff.sh [--plan] [--through STEP]"
plan=0
through=""
while [ $# -gt 0 ]; do
    case $1 in
        --plan) plan=1 ;;
        --through) through=${2:-}; shift ;;
        *) echo "$usage"; exit 2 ;;
    esac
    shift
done
git rev-parse --is-inside-work-tree > /dev/null || exit 2

# the flow's makes take no -j or other flag from a make that started this script, since a stage
# names several do- steps that must run in order
unset MAKEFLAGS MFLAGS MAKELEVEL

# a plan writes nothing to the build folder
if [ "$plan" -eq 1 ]; then
    out=$(mktemp -d)
    trap 'rm -rf "$out"' EXIT
else
    out=build/signoff-steps
    mkdir -p "$out"
    rm -f "$out/through.done"
fi
source scripts/steps.sh

flow=build/flow
tile=$flow/compositor_tile/results/asap7/compositor_tile/base
top=$flow/compositor/results/asap7/compositor/base
views=("$tile/compositor_tile.lef" "$tile/compositor_tile_slow.lib" "$tile/compositor_tile_typical.lib" "$tile/compositor_tile_fast.lib")
macro=$tile/compositor_tile_macro.gds

# cores
# the top's detailed route (42 GB at thirteen threads) never runs beside the top's sign-off (21 GB),
# and the tile's lane keeps off the cores of the top's flow. CPUS puts every step on one list.
flow_cpus=${CPUS:-0-12}
# the tile's recorded results came from eight threads, and the router's result follows the count
tile_flow_cpus=${CPUS:-0-7}
top_cpus=${CPUS:-0-10}
# the route ECO's router runs in a session of its own (41.4 GB on eight threads, runs/top_eco_3.rst)
eco_cpus=${CPUS:-0-10}
tile_cpus=${CPUS:-11-14}
check_cpus=${CPUS:-13-14}

cpu_count() {
    local count=0 range
    for range in ${1//,/ }; do
        count=$((count + ${range#*-} - ${range%-*} + 1))
    done
    echo "$count"
}

pin() {
    [ "$plan" -eq 1 ] || taskset -cp "$1" "$BASHPID" > /dev/null
}

flow_make() {
    local cpus=$1
    shift
    taskset -c "$cpus" make --no-print-directory BUILD="$PWD/$flow" CPUS="$cpus" NUM_CORES="$(cpu_count "$cpus")" "$@"
}

openroad_check() {
    local script=$1
    shift
    env "$@" openroad -exit -no_init -threads 1 "$script"
}

# digests
digest() {
    sha256sum | cut -c1-64
}

files_digest() {
    { [ $# -eq 0 ] || sha256sum -- "$@" 2>&1; } | digest
}

tracked() {
    git ls-files --cached --others --exclude-standard -- "$@"
}

# the files of the checkout that a level's flow reads, which are the Makefile, the level's
# configuration, its RTL as the flow lists it, and each hook script or constraint file these name.
# The route ECO's scripts count from the ECO's stage on, whose inputs name them.
eco_scripts=(flow/scripts/route_eco.tcl flow/scripts/route_eco_spef.tcl)
level_sources() {
    local level=$1 file found=1
    local -a listed=(Makefile "flow/$level/config.mk") candidates
    listed+=($(make -s --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
        print-VERILOG_FILES | sed -n "s|^VERILOG_FILES: *||p" | sed "s|$PWD/||g"))
    mapfile -t candidates < <(tracked constraints flow/scripts | grep -vxF -f <(printf '%s\n' "${eco_scripts[@]}"))
    while [ "$found" -eq 1 ]; do
        found=0
        for file in "${candidates[@]}"; do
            case " ${listed[*]} " in *" $file "*) continue ;; esac
            if grep -qF "$(basename "$file")" "${listed[@]}"; then
                listed+=("$file")
                found=1
            fi
        done
    done
    printf '%s\n' "${listed[@]}" | sort
}

level_inputs() {
    echo "sources $(files_digest $(level_sources "$1"))"
    echo "flow $flow_version"
    [ "$1" = compositor_tile ] || echo "views $(files_digest "${views[@]}")"
}

# the constraints source the sign-off tool's SDC procedures, so they count as part of the flow
flow_version=$({
    files_digest "$FLOW_HOME/Makefile" $(find "$FLOW_HOME/scripts" -type f ! -path '*/__pycache__/*' | sort) /opt/signoff/sdc.tcl
    openroad -version
    yosys -V
    klayout -v
} 2>&1 | digest)

signoff_home=$(readlink -f "$(command -v signoff)")
signoff_home=${signoff_home%/bin/signoff}
signoff_inputs=$(
    echo "signoff-files $(files_digest $(tracked signoff designs rtl tb tests model constraints doc/specification.rst))"
    echo "signoff-tool $(files_digest $(find "$signoff_home" -type f ! -path '*/__pycache__/*' | sort))"
)
tile_inputs=$(level_inputs compositor_tile)

# stage, result, the flow's do- steps
flow_stages=(
    "synth 1_synth.odb yosys-canonicalize yosys 1_synth"
    "floorplan 2_floorplan.odb floorplan"
    "place 3_place.odb place"
    "cts 4_cts.odb cts"
    "grt 5_1_grt.odb 5_1_grt"
    "route 5_2_route.odb 5_2_route route-keep"
    "route-eco 5_2_route_eco.odb route-eco"
    "fillcell 5_route.odb 5_3_fillcell 5_route 5_route.sdc"
    "final 6_final.odb finish"
    "gds 6_final.gds gds"
)
declare -A prefixes=([compositor_tile]=tile [compositor]=top)

# stamps, beside the results they vouch for
declare -A stamps planned
for level in compositor_tile compositor; do
    for entry in "${flow_stages[@]}"; do
        read -r name result steps <<< "$entry"
        stamps[${prefixes[$level]}-$name]=$flow/$level/results/asap7/$level/base/$result.stamp
    done
done
stamps[tile-views]=$tile/compositor_tile_views.stamp
stamps[tile-macro-gds]=$macro.stamp
stamps[tile-signoff]=build/signoff/compositor_tile.stamp
stamps[top-signoff]=build/signoff/compositor.stamp
if [ -n "$through" ] && [ -z "${stamps[$through]:-}" ]; then
    echo "$usage"
    echo "STEP is one of: ${!stamps[*]}"
    exit 2
fi

stamp_lines() {
    local name
    for name; do
        echo "$name $(head -n 2 "${stamps[$name]}" 2>/dev/null | paste -sd ' ')"
    done
}

stopped() {
    [ -e "$out/through.done" ]
}

# the first of the steps named that did not pass in this run, or that a plan would run
first_pending() {
    local need
    for need in $1; do
        if [ -n "${planned[$need]:-}" ] || [ ! -s "${stamps[$need]}" ]; then
            echo "$need"
            return
        fi
    done
}

not_run() {
    failed=$((failed + 1))
    failures="$failures $1"
    echo "FAIL  $1 (not run, $2 did not pass)"
}

changed_input() {
    local line
    while IFS= read -r line; do
        if ! tail -n +3 "$1" | grep -qxF -- "$line"; then
            echo "${line%% *}"
            return
        fi
    done <<< "$2"
    echo "stamp"
}

produce() {
    local results=$1 file
    shift
    "$@" || return
    for file in $results; do
        [ -s "$file" ] || { echo "the step left no $file"; return 1; }
    done
}

# stage NAME RESULTS NEEDS INPUTS COMMAND...: a step that is kept while its stamp holds the digest of
# INPUTS and its results exist, and NEEDS names the steps whose results it reads
# a stamp also holds the time it was made, which the steps after it take among their inputs, so
# that a step run again on the same inputs still runs every step after it
stage() {
    local name=$1 results=$2 needs=$3 inputs=$4
    shift 4
    local stamp=${stamps[$name]} need digest reason="" file status=0
    stopped && return 0
    need=$(first_pending "$needs")
    digest=$(printf '%s\n' "$name" "$inputs" | digest)
    if [ -n "$need" ]; then
        reason="after $need"
    elif [ ! -s "$stamp" ]; then
        reason="no stamp"
    elif [ "$(head -n 1 "$stamp")" != "$digest" ]; then
        reason="$(changed_input "$stamp" "$inputs") changed"
    else
        for file in $results; do
            [ -s "$file" ] || { reason="no $file"; break; }
        done
    fi

    if [ -z "$reason" ]; then
        kept=$((kept + 1))
        echo "kept  $name (stamp ${digest:0:16}, made $(sed -n '2s/\..*//p' "$stamp") UTC)"
    elif [ "$plan" -eq 1 ]; then
        planned[$name]=1
        echo "run   $name ($reason)"
    elif [ -n "$need" ]; then
        rm -f "$stamp"
        not_run "$name" "$need"
        status=1
    else
        rm -f "$stamp"
        echo "start $name ($reason)"
        step "$name" produce "$results" "$@" || status=1
        if [ "$status" -eq 0 ]; then
            printf '%s\n%s\n%s\n' "$digest" "$(date -u '+%F %T.%N')" "$inputs" > "$stamp.new"
            mv "$stamp.new" "$stamp"
        fi
    fi
    [ "$name" != "$through" ] || touch "$out/through.done"
    return "$status"
}

# check NEEDS NAME COMMAND...: one of the project's own checks, run every time on results that passed
check() {
    local needs=$1 name=$2 need
    shift 2
    stopped && return 0
    need=$(first_pending "$needs")
    if [ "$plan" -eq 1 ]; then
        echo "run   $name (every time)"
    elif [ -n "$need" ]; then
        not_run "$name" "$need"
    else
        step "$name" "$@"
    fi
}

# level_stages LEVEL CPUS FIRST LAST INPUTS: the flow's stages from FIRST to LAST
level_stages() {
    local level=$1 cpus=$2 first=$3 last=$4 inputs=$5
    local prefix=${prefixes[$level]} results=$flow/$level/results/asap7/$level/base
    local entry name result steps previous="" active=0 needs stage_inputs options step_cpus
    for entry in "${flow_stages[@]}"; do
        read -r name result steps <<< "$entry"
        # the route ECO is the top's alone
        [ "$name" != route-eco ] || [ "$level" = compositor ] || continue
        [ "$name" != "$first" ] || active=1
        if [ "$active" -eq 1 ]; then
            needs=$previous
            stage_inputs=$inputs
            options=""
            step_cpus=$cpus
            case $prefix-$name in
                top-synth)
                    needs=tile-views ;;
                top-route-eco)
                    step_cpus=$eco_cpus
                    stage_inputs="$inputs"$'\n'"eco-scripts $(files_digest "${eco_scripts[@]}")" ;;
                # the merge takes the tile's renamed GDS as this run left it, whatever its date
                top-gds)
                    needs="$needs tile-macro-gds"
                    stage_inputs="$inputs"$'\n'"macro-gds $(files_digest "$macro")"
                    options="-o $PWD/$macro" ;;
            esac
            stage "$prefix-$name" "$results/$result" "$needs" "$(stamp_lines $previous; echo "$stage_inputs")" \
                flow_make "$step_cpus" $options $(printf "$prefix-do-%s " $steps)
        fi
        [ "$name" != "$last" ] || break
        previous=$prefix-$name
    done
}

tile_lane() {
    pin "$tile_cpus"
    level_stages compositor_tile "$tile_cpus" gds gds "$tile_inputs"
    stage tile-macro-gds "$macro" tile-gds "$(stamp_lines tile-gds; echo "$tile_inputs")" \
        flow_make "$tile_cpus" -B tile-macro-gds
    stage tile-signoff build/signoff/compositor_tile/report.json tile-gds "$(stamp_lines tile-gds; echo "$signoff_inputs")" \
        signoff run signoff/compositor_tile.toml -j "$(cpu_count "$tile_cpus")"

    # the tile's own checks; outline and utilization are judged on the placed database
    check tile-final scan-shift-tile make --no-print-directory scan-shift-tile
    check tile-place floorplan-tile openroad_check scripts/check_floorplan.tcl CHECK_DATABASE=$tile/3_place.odb CHECK_CONFIG=flow/compositor_tile/config.mk
    check tile-final slvt-tile openroad_check scripts/check_slvt.tcl CHECK_DATABASE=$tile/6_final.odb
    check tile-final fanout-tile openroad_check scripts/check_fanout.tcl CHECK_DATABASE=$tile/6_final.odb
    check tile-final scan-en-tile openroad_check scripts/check_scan_en.tcl CHECK_DATABASE=$tile/6_final.odb \
        CHECK_SDC=constraints/compositor_tile_shift.sdc
    # the table goes to build/, so that the run leaves the checkout as it found it; make stage-table
    # writes the committed copy in doc/
    check tile-final stage-table openroad_check scripts/stage_table.tcl CHECK_DATABASE=$tile/6_final.odb \
        CHECK_SDC=constraints/compositor_tile_func.sdc CHECK_SPEF=$tile/6_final.spef CHECK_TABLE=build/stage_table.rst
}

top_checks() {
    pin "$check_cpus"
    check "top-final tile-final" scan-shift-top make --no-print-directory scan-shift-top
    check "top-final tile-views" flat-timing make --no-print-directory flat-timing
    check top-place floorplan-top openroad_check scripts/check_floorplan.tcl CHECK_DATABASE=$top/3_place.odb CHECK_CONFIG=flow/compositor/config.mk
    check top-final slvt-top openroad_check scripts/check_slvt.tcl CHECK_DATABASE=$top/6_final.odb
    check top-final fanout-top openroad_check scripts/check_fanout.tcl CHECK_DATABASE=$top/6_final.odb
    # the tiles' scan_en pins are judged against the checks in their slow view
    check "top-final tile-views" scan-en-top openroad_check scripts/check_scan_en.tcl CHECK_DATABASE=$top/6_final.odb \
        CHECK_SDC=constraints/compositor_shift.sdc \
        CHECK_LIBERTY="$(printf "$FLOW_HOME/platforms/asap7/lib/NLDM/%s.lib " fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64)$tile/compositor_tile_slow.lib"
}

four_state() {
    pin "$check_cpus"
    check "" four-state scripts/four_state.sh
}

# a plan is read in order, one step after another
if [ "$plan" -eq 1 ]; then
    echo "cores: the tile's flow $tile_flow_cpus, the top's route and sign-off $flow_cpus, the top to global route $top_cpus, the top's route ECO $eco_cpus, the tile's lane $tile_cpus, checks $check_cpus"
    lane() {
        echo "lane  $1 (in the background from here)"
        shift
        "$@"
    }
    join_lane() {
        echo "join  $1"
    }
fi

# the tile to its views, beside the four-state simulation
lane four-state four_state
level_stages compositor_tile "$tile_flow_cpus" synth final "$tile_inputs"
stage tile-views "${views[*]}" tile-final "$(stamp_lines tile-final; echo "$tile_inputs")" \
    flow_make "$tile_flow_cpus" tile-abstract TILE_STAGE=6_final

# the top's flow to global route on the tile's views, beside the tile's GDS, sign-off and checks
lane tile tile_lane
lane top level_stages compositor "$top_cpus" synth grt "$(level_inputs compositor)"
join_lane tile
join_lane top

# the top's detailed route to GDS alone, then its sign-off beside the top's checks
level_stages compositor "$flow_cpus" route gds "$(level_inputs compositor)"
lane top-checks top_checks
stage top-signoff build/signoff/compositor/report.json "top-gds tile-signoff" \
    "$(stamp_lines top-gds tile-signoff; echo "$signoff_inputs")" \
    taskset -c "$flow_cpus" signoff run signoff/compositor.toml -j "$(cpu_count "$flow_cpus")"
join_lane top-checks
join_lane four-state

# hand-off views from the final databases and sign-off's parasitics, whatever the verdicts
check "tile-views top-gds" handoff make --no-print-directory handoff HANDOFF_CPUS="$flow_cpus"

if [ "$plan" -eq 1 ]; then
    echo "signoff plan: ${#planned[@]} steps to run, $kept kept, and the project's checks"
    exit 0
fi
[ "$failed" -eq 0 ] || echo "failed:$failures"
! stopped || echo "stopped after $through"
echo "signoff steps: $passed passed, $kept kept, $failed failed"
[ "$failed" -eq 0 ]
