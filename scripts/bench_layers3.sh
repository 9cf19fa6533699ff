#!/usr/bin/env bash
# usage: scripts/bench_layers3.sh ["+test=NAME +seed=N" ...], one run for each argument, all runs without one
set -u
cd "$(dirname "$0")/.."

work=build/checks/bench_layers3
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=0.943
time_limit=120

fail() {
  echo "bench_layers3: FAIL, $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
[ -f "$cells" ] || fail "the kit's sequential cell models are missing ($cells)"
rm -rf "$work"
mkdir -p "$work"

# the clock gate is the kit's ICGx1_ASAP7_75t_R, with its latch table named as the
# scan shift bench's primitives expect
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$cells" |
  sed -e 's/^\(\s*\)\(altos_[a-z0-9_]*\) (/\1\2 \2_table (/' > "$work/clock_gate_cell.v"
grep -q 'altos_latch altos_latch_table (' "$work/clock_gate_cell.v" || fail "no ICGx1_ASAP7_75t_R model in $cells"

# the design's files and the bench's, as the sign-off configuration lists them
mapfile -t design < <(python3 -c '
import json
design = json.load(open("designs/compositor.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
[ ${#design[@]} -gt 1 ] || fail "designs/compositor.json lists no files"
models=(rtl/models/fakeram_256x128.v rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_128x64.v)
for file in "${design[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# the sign-off bench's build, with the dut at three slots
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique -DBENCH_LAYERS_PER_PASS=3 \
  --top-module compositor_tb --Mdir "$work/obj" -o bench \
  tb/scan_shift_primitives.sv "$work/clock_gate_cell.v" "${models[@]}" "${design[@]}" > "$work/build.log" 2>&1 ||
  { grep '^%Error' "$work/build.log" | head -n 20; fail "Verilator does not build the bench (see $work/build.log)"; }
[ -x "$work/obj/bench" ] || fail "the build left no bench"

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=layers"
    "+test=steps"
    "+test=edges"
    "+test=third_slot"
    "+test=random +seed=3"
    "+test=rates"
    "+test=toggle"
    "+test=random_ready"
    "+test=long_stall"
    "+test=gaps"
    "+test=core_reset"
    "+test=fabric_reset"
    "+test=idle_end"
    "+test=short_reset +seed=2"
  )
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$work/run.$name.log"
  start=$SECONDS
  # word splitting of $run gives the run's plusargs; Verilator's own closing
  # lines start with "- " and are not the bench's
  timeout "$time_limit" "$work/obj/bench" +verilator+seed+1 +verilator+quiet $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  verdict="pass"
  if [ $status -eq 124 ]; then
    verdict="FAIL (ran past $time_limit s)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (status $status)"
  elif grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict="FAIL ($(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"))"
  elif [ "$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL (last line is not BENCH PASS)"
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 8 "$log" | sed 's/^/      /'
  fi
  printf '%-24s %-5s %3d s  %s\n' "$name" "${verdict%% *}" $((SECONDS - start)) "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  [ "$verdict" = pass ] || echo "      $verdict"
done

echo "bench_layers3: $passed passed, $failed failed"
[ $failed -eq 0 ]
