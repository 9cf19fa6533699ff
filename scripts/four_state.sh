#!/usr/bin/env bash
# usage: scripts/four_state.sh [RTL_DIR]
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=build/checks/four_state
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "four_state: FAIL, $1"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$cells" ] || fail "the kit's sequential cell models are missing ($cells)"
ls "$rtl"/*.sv "$rtl"/models/*.v >/dev/null || fail "no RTL in $rtl"
mkdir -p "$work"

# the clock gate is the kit's own ICGx1_ASAP7_75t_R model
# concurrent assertions are left to the Verilator bench, since Icarus 13 does not support them
iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$work/four_state.vvp" \
  tb/four_state_tb.sv "$rtl"/*.sv "$rtl"/models/*.v "$cells" > "$work/compile.log" 2>&1
status=$?

# two kinds of notice are dropped. The cell models lose only their specify
# paths, and some always_comb blocks wake on more bits than they read.
grep -v -e "sorry: ifnone with an edge-sensitive path" -e "sorry: constant selects in always_" "$work/compile.log" | awk '!seen[$0]++'
[ $status -eq 0 ] || fail "Icarus does not compile the design (see $work/compile.log)"

timeout 900 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -ne 124 ] || fail "the simulation timed out"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^FOUR_STATE FAIL" "$work/run.log" && fail "unknown values after reset"
grep -q "^FOUR_STATE PASS$" "$work/run.log" || fail "the run gave no verdict"
echo "four_state: pass"
