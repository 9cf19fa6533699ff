#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

flow=build/flow
tile=$flow/compositor_tile/results/asap7/compositor_tile/base
top=$flow/compositor/results/asap7/compositor/base
out=build/checks/flat_timing
rm -rf "$out"
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_TOP=$top/6_final.v FLAT_TOP_SPEF=$top/6_final.spef FLAT_TILE=$tile/6_final.v FLAT_TILE_SPEF=$tile/6_final.spef

command -v sta >/dev/null || { echo "flat_timing: FAIL, sta is not installed"; exit 1; }

# one corner and mode a session, four at a time
jobs=()
for corner in slow fast; do
    for mode in func shift; do
        for view in flat abstract; do
            FLAT_VIEW=$view FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_TILE_LIB=$tile/compositor_tile_$corner.lib \
                timeout 1800 sta -no_init -exit scripts/flat_timing.tcl > "$out/${view}_${corner}_${mode}.log" 2>&1 &
            jobs+=($!)
            if [ ${#jobs[@]} -ge 4 ]; then
                wait "${jobs[0]}"
                jobs=("${jobs[@]:1}")
            fi
        done
    done
done
wait

status=0
printf '%-6s %-5s %-9s %12s %12s %12s %12s %12s\n' corner mode view setup_ps tns_ps hold_ps setup_diff hold_diff
for corner in slow fast; do
    for mode in func shift; do
        flat=$(grep -h '^FLAT flat' "$out/flat_${corner}_${mode}.log")
        alone=$(grep -h '^FLAT abstract' "$out/abstract_${corner}_${mode}.log")
        if [ -z "$flat" ] || [ -z "$alone" ]; then
            echo "flat_timing: FAIL, no result for $corner $mode (see $out)"
            status=1
            continue
        fi
        read -r _ _ _ _ _ flat_setup _ flat_tns _ flat_hold <<< "$flat"
        read -r _ _ _ _ _ alone_setup _ alone_tns _ alone_hold <<< "$alone"
        printf '%-6s %-5s %-9s %12s %12s %12s\n' "$corner" "$mode" flat "$flat_setup" "$flat_tns" "$flat_hold"
        printf '%-6s %-5s %-9s %12s %12s %12s %12.1f %12.1f\n' "$corner" "$mode" abstract "$alone_setup" "$alone_tns" "$alone_hold" \
            "$(awk "BEGIN {print $flat_setup - $alone_setup}")" "$(awk "BEGIN {print $flat_hold - $alone_hold}")"
        # setup is judged at the slow corner, hold at both
        if [ "$corner" = slow ] && awk "BEGIN {exit !($flat_setup < 0)}"; then
            echo "flat_timing: setup missed flat at $corner $mode"
            status=1
        fi
        if awk "BEGIN {exit !($flat_hold < 0)}"; then
            echo "flat_timing: hold missed flat at $corner $mode"
            status=1
        fi
    done
done
[ "$status" -eq 0 ] && echo "flat_timing: pass" || echo "flat_timing: FAIL"
exit "$status"
