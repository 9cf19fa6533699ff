#!/usr/bin/env bash
# usage: scripts/check_copies.sh [module ...]
set -u
cd "$(dirname "$0")/.."

out=build/copies
rm -rf "$out"
mkdir -p "$out"

for tool in yosys sby yosys-smtbmc yices-smt2 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "check_copies: FAIL, $tool is not installed"
        exit 1
    fi
done

# every module that holds register copies, proved as the top of its own job
modules=${*:-"compositor_tile reset_control input_port packet_decoder band_writer collector slot_reader span_sequencer"}
[ $# -gt 0 ] || modules="$modules window_trunk composite_store"
sources="$(ls rtl/*.sv rtl/models/*.v) formal/icg_model.sv formal/copy_check.sv"
passed=0
failed=0

for module in $modules; do
    properties=formal/$module.sv
    if [ ! -f "$properties" ]; then
        echo "FAIL  $module: no $properties"
        failed=$((failed + 1))
        continue
    fi

    # the units' own assertions need a reset, so only the copy checks stay
    cat > "$out/$module.sby" <<SBY
[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top $module $(for file in $sources $properties; do printf '%s ' "$PWD/$file"; done)
prep -top $module
chformal -remove t:\$check a:src=*formal/copy_check.sv* %d
select -assert-min 1 t:\$check
SBY

    start=$SECONDS
    timeout 600 sby -f "$out/$module.sby" > "$out/$module.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/$module.log"; then
        passed=$((passed + 1))
        echo "pass  $module ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $module (status $status), from $out/$module.log:"
        grep -E "failed assertion|ERROR|Error|DONE" "$out/$module.log" | head -n 10 | sed 's/^/      /'
    fi
done

echo "check_copies: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
