#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
export LC_ALL=C
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

flow=${BUILD:-build/flow}
flow=${flow#$PWD/}
signoff_out=${HANDOFF_SIGNOFF:-build/signoff}
signoff_out=${signoff_out#$PWD/}
out=${HANDOFF:-build/handoff}
out=${out#$PWD/}
levels=${HANDOFF_LEVELS:-compositor_tile compositor}
cpus=${HANDOFF_CPUS:-13-14}
threads=0
for range in ${cpus//,/ }; do
    threads=$((threads + ${range#*-} - ${range%-*} + 1))
done

fail() {
    echo "handoff: $*" >&2
    exit 1
}

results_dir() {
    echo "$flow/$1/results/asap7/$1/base"
}

tile=$(results_dir compositor_tile)
top=$(results_dir compositor)
top_logs=$flow/compositor/logs/asap7/compositor/base
platform=$FLOW_HOME/platforms/asap7
declare -A prefixes=([compositor_tile]=tile [compositor]=top)
declare -A signoff_corners=([slow]=SS [typical]=TT [fast]=FF)

# inputs
missing=()
need() {
    [ -s "$1" ] || missing+=("$1, $2")
}

for level in $levels; do
    [ -n "${prefixes[$level]:-}" ] || fail "unknown level $level: HANDOFF_LEVELS takes compositor_tile and compositor"
    need "$(results_dir "$level")/6_final.odb" "the final database of $level (make ${prefixes[$level]}-final)"
    need "$signoff_out/$level/report.json" "sign-off's report of $level (signoff run signoff/$level.toml)"
    for corner in slow typical fast; do
        need "$signoff_out/$level/parasitics/${signoff_corners[$corner]}.spef" \
            "sign-off's parasitics of $level (signoff run signoff/$level.toml)"
    done
    for mode in func shift; do
        need "constraints/${level}_$mode.sdc" "the $mode constraints of $level"
    done
done
case " $levels " in
    *" compositor "*)
        need "$top/6_final.gds" "the top's GDS (make top-final)"
        need "$top_logs/6_1_merge.log" "the log of the top's GDS merge (make top-final)" ;;
esac
for view in compositor_tile.lef compositor_tile_slow.lib compositor_tile_typical.lib compositor_tile_fast.lib; do
    need "$tile/$view" "the tile's abstract (make tile-abstract TILE_STAGE=6_final)"
done
need model/compositor_model.py "the reference model"
for tool in openroad git sha256sum taskset "${PYTHON_EXE:-python3}"; do
    command -v "$tool" > /dev/null || missing+=("the tool $tool")
done
if [ ${#missing[@]} -gt 0 ]; then
    printf 'handoff: missing %s\n' "${missing[@]}" >&2
    exit 1
fi

# a failed run leaves no folder that looks complete
new=$out.partial
work=$out.work
rm -rf "$new" "$work"
mkdir -p "$new" "$work"
trap 'rm -rf "$new"' EXIT
: > "$work/rows"
external=()

record() {
    printf '%s\t%s\n' "$1" "$2" >> "$work/rows"
}

committed() {
    if ! git ls-files --error-unmatch -- "$1" > /dev/null 2>&1; then
        echo "$1, not committed"
    elif ! git diff --quiet HEAD -- "$1"; then
        echo "$1, changed in the working tree"
    else
        echo "$1"
    fi
}

# the Liberty files of a level's configuration at a corner; the top's configuration has no
# typical corner, so its typical list takes the kit's typical cells, the SRAMs' typical-only
# views and the tile's typical view
liberty_files() {
    local level=$1 corner=$2 variable=${2^^}_LIB_FILES
    local files settings=()
    if [ "$level" = compositor ]; then
        settings=(TILE_RESULTS="$(realpath -s "$tile")"
            TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES) $(sram_libs) $(tile_results)/compositor_tile_typical.lib')
    fi
    files=$(make -s --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
        "${settings[@]}" "print-$variable" | sed -n "s/^$variable: //p")
    [ -n "$files" ] || fail "the configuration of $level gives no $variable"
    for library in $files; do
        [ -s "$library" ] || fail "missing $library, a Liberty view of the $corner corner"
    done
    echo "$files"
}

openroad_session() {
    local name=$1 script=$2
    shift 2
    env "$@" taskset -c "$cpus" openroad -exit -no_init -threads "$threads" -no_splash "$script" \
        > "$work/$name.log" 2>&1 || fail "$script stopped, see $work/$name.log"
}

for level in $levels; do
    database=$(results_dir "$level")/6_final.odb
    echo "handoff: $level from $database"

    # netlists and abstract
    openroad_session "${level}_views" flow/scripts/handoff_views.tcl VIEWS_DATABASE="$database" \
        VIEWS_NETLIST="$new/$level.v" VIEWS_POWER_NETLIST="$new/${level}_power.v" VIEWS_LEF="$work/$level.lef"
    record "$level.v" "write_verilog on $level 6_final.odb, cells without a signal pin left out"
    record "${level}_power.v" "write_verilog -include_pwr_gnd on $level 6_final.odb, every cell"

    if [ "$level" = compositor_tile ]; then
        # the tile's LEF and Liberty come from one make tile-abstract; its LEF must equal a fresh
        # one of the final database, or the views were written from an earlier stage
        cmp -s "$work/$level.lef" "$tile/compositor_tile.lef" ||
            fail "$tile/compositor_tile.lef was not written from $database: make tile-abstract TILE_STAGE=6_final"
        cp "$tile/compositor_tile.lef" "$new/"
        record compositor_tile.lef "make tile-abstract on $level 6_final.odb, equal to a fresh write_abstract_lef"
        for corner in slow typical fast; do
            cp "$tile/compositor_tile_$corner.lib" "$new/"
            record "compositor_tile_$corner.lib" "make tile-abstract on $level 6_final.odb and the flow's 6_final.spef"
        done
    else
        mv "$work/$level.lef" "$new/"
        record "$level.lef" "write_abstract_lef -bloat_occupied_layers on $level 6_final.odb"
    fi

    # abstract pins
    signal_ports=$(sed -n 's/^signal ports: //p' "$work/${level}_views.log")
    read -r lef_signal_pins supply_pins <<< "$(awk '
        /^  PIN / { pin = $2 }
        /^    USE / { if ($2 == "POWER" || $2 == "GROUND") supply = supply pin ":" $2 ","; else signal++ }
        END { print signal + 0, supply }' "$new/$level.lef")"
    [ -n "$signal_ports" ] && [ "$lef_signal_pins" -eq "$signal_ports" ] ||
        fail "$level.lef has $lef_signal_pins signal pins against ${signal_ports:-no count of} ports in $database"
    case $supply_pins in
        *:POWER,*) ;;
        *) fail "$level.lef has no power pin" ;;
    esac
    case $supply_pins in
        *:GROUND,*) ;;
        *) fail "$level.lef has no ground pin" ;;
    esac
    echo "$level $signal_ports ${supply_pins%,}" >> "$work/pins"

    # parasitics
    # sign-off's report holds the digest of the database it extracted, which must be this one
    report=$signoff_out/$level/report.json
    read -r verdict signed_database others <<< "$("${PYTHON_EXE:-python3}" -c 'import json, sys
report = json.load(open(sys.argv[1]))
print(report["verdict"], *[digest for name, digest in report["inputs"].items() if name.endswith(sys.argv[2])])' \
        "$report" "/asap7/$level/base/6_final.odb")"
    [ -n "$signed_database" ] && [ -z "$others" ] || fail "$report names no single 6_final.odb of $level among its inputs"
    [ "$signed_database" = "$(sha256sum < "$database" | cut -c1-64)" ] ||
        fail "$report judged an earlier version of $database: signoff run signoff/$level.toml"
    echo "$level $verdict" >> "$work/verdicts"
    for corner in slow typical fast; do
        spef=$signoff_out/$level/parasitics/${signoff_corners[$corner]}.spef
        cp "$spef" "$new/${level}_$corner.spef"
        record "${level}_$corner.spef" "$spef, sign-off's extraction"
    done

    # constraints as sign-off reads them, with each file that they source
    queue=("constraints/${level}_func.sdc" "constraints/${level}_shift.sdc")
    while [ ${#queue[@]} -gt 0 ]; do
        file=${queue[0]}
        queue=("${queue[@]:1}")
        [ ! -e "$new/$(basename "$file")" ] || continue
        [ -s "$file" ] || fail "missing $file, which the constraints of $level source"
        cp "$file" "$new/"
        record "$(basename "$file")" "$(committed "$file")"
        while read -r sourced; do
            case $sourced in
                "[file join [file dirname [info script]] "*"]")
                    sourced=${sourced%]}
                    queue+=("$(dirname "$file")/${sourced##* }") ;;
                /*)
                    [ -s "$sourced" ] || fail "missing $sourced, which $file sources"
                    external+=("$sourced") ;;
                *)
                    fail "$file sources $sourced, a path that the hand-off cannot follow" ;;
            esac
        done < <(sed -n 's/^[[:space:]]*source[[:space:]]\+//p' "$file")
    done

    # each mode's constraints written again by the timer with no file sourced, for tools that
    # do not have the sign-off tool's sdc.tcl
    corner_views=()
    for corner in slow typical fast; do
        corner_views+=("SDC_LIBERTY_${corner^^}=$(liberty_files "$level" "$corner")"
            "SDC_SPEF_${corner^^}=$new/${level}_$corner.spef")
    done
    for mode in func shift; do
        written=${level}_${mode}_written.sdc
        openroad_session "${level}_${mode}_sdc" flow/scripts/handoff_sdc.tcl PLATFORM_DIR="$platform" \
            "${corner_views[@]}" SDC_DATABASE="$database" \
            SDC_IN="constraints/${level}_$mode.sdc" SDC_OUT="$new/$written"
        [ -s "$new/$written" ] || fail "write_sdc gave no $written"
        ! grep -q '^[[:space:]]*source' "$new/$written" || fail "$written still sources a file"
        record "$written" "write_sdc after ${level}_$mode.sdc on $level 6_final.odb with its SPEF at every corner"
    done

    if [ "$level" = compositor ]; then
        # one corner a session, from the sign-off parasitics of that corner
        for corner in slow typical fast; do
            liberty=$(liberty_files "$level" "$corner")
            openroad_session "compositor_model_$corner" flow/scripts/top_timing_model.tcl \
                PLATFORM_DIR="$platform" MODEL_CORNER="$corner" MODEL_LIBERTY="$liberty" MODEL_DATABASE="$database" \
                MODEL_SDC=constraints/compositor.sdc MODEL_SPEF="$new/compositor_$corner.spef" \
                MODEL_NAME=compositor MODEL_LIBERTY_OUT="$new/compositor_$corner.lib" MODEL_WORK="$work"
            record "compositor_$corner.lib" \
                "write_timing_model on $level 6_final.odb and compositor_$corner.spef, compositor.sdc (functional periods, scan_en free) with ports undriven"
        done

        # layout
        # the kit has LEF and Liberty views of its SRAMs and register files but no layout, so the
        # flow's merge leaves them as empty cells (GDS_ALLOW_EMPTY in flow/compositor/config.mk)
        ! grep -q '^\[ERROR\]' "$top_logs/6_1_merge.log" || fail "the top's GDS merge reported errors, see $top_logs/6_1_merge.log"
        sed -n "s/^\[WARNING\] LEF Cell '\(.*\)' ignored\. Matches GDS_ALLOW_EMPTY\..*/\1/p" "$top_logs/6_1_merge.log" |
            sort -u > "$work/empty_cells"
        while read -r cell; do
            ! grep -qaw "$cell" "$platform"/gds/*.gds || fail "$cell is empty in the top's GDS, but the kit has a layout of it"
        done < "$work/empty_cells"
        cp "$top/6_final.gds" "$new/compositor.gds"
        record compositor.gds "$top/6_final.gds, the flow's merge, with the tile's layout inside"
    fi
done

# reference model
cp model/compositor_model.py "$new/"
record compositor_model.py "$(committed model/compositor_model.py)"

# manifest
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | cut -c4- | paste -sd ' ')
{
    echo "Hand-off views of the compositor, generated by scripts/handoff.sh (make handoff)."
    echo
    echo "made:         $(date -u '+%F %T') UTC"
    echo "levels:       $levels"
    echo "commit:       $commit"
    if [ -z "$changed" ]; then
        echo "working tree: clean"
    else
        echo "working tree: dirty, with uncommitted changes to $changed"
    fi
    echo "OpenROAD:     $(openroad -version 2>&1 | head -n 1)"
    echo
    echo "Databases"
    echo
    for level in $levels; do
        database=$(results_dir "$level")/6_final.odb
        if [ -s "$database.stamp" ]; then
            stamp="stamp $(head -c 16 "$database.stamp"), made $(sed -n '2s/\..*//p' "$database.stamp") UTC by make signoff"
        else
            stamp="no stamp, so built outside make signoff"
        fi
        echo "$level: $database (6_final), $stamp"
        echo "$level: SIGNOFF $(sed -n "s/^$level //p" "$work/verdicts") in $signoff_out/$level/report.json, on the same database"
    done
    echo
    echo "Views"
    echo
    printf '%-28s %12s  %-64s  %s\n' file bytes sha256 source
    while IFS=$'\t' read -r file source; do
        printf '%-28s %12s  %-64s  %s\n' "$file" "$(stat -c %s "$new/$file")" \
            "$(sha256sum < "$new/$file" | cut -c1-64)" "$source"
    done < "$work/rows"
    echo
    echo "Abstract pins"
    echo
    while read -r level ports supplies; do
        echo "$level.lef: $ports signal pins, supplies ${supplies//,/, }"
    done < "$work/pins"
    if [ -e "$work/empty_cells" ]; then
        echo
        echo "Layout"
        echo
        if [ -s "$work/empty_cells" ]; then
            echo "compositor.gds holds these cells empty, since the ASAP7 kit gives them LEF and Liberty views"
            echo "but no layout: $(paste -sd ' ' "$work/empty_cells")."
        else
            echo "Every cell in compositor.gds has a layout."
        fi
    fi
    if [ ${#external[@]} -gt 0 ]; then
        echo
        echo "Constraints"
        echo
        echo "The SDC files source these files of the installed tools, which are not part of the hand-off:"
        printf '%s\n' "${external[@]}" | sort -u | while read -r file; do
            echo "$file, sha256 $(sha256sum < "$file" | cut -c1-64)"
        done
    fi
} > "$new/MANIFEST.txt"

rm -rf "$out"
mv "$new" "$out"
echo "handoff: $(wc -l < "$work/rows") views and MANIFEST.txt in $out"
