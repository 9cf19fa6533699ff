#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [-t TOP] [-c CHAINS] [-e EXPECTED] [-m MAX_LENGTH] [-s icarus|verilator] [-w WORK] [-f] [NETLIST...]
set -u
cd "$(dirname "$0")/.."

top=${SCAN_TOP:-compositor_tile}
chains=${SCAN_CHAINS:-}
expected=${SCAN_EXPECTED:-}
max_length=${SCAN_MAX_LENGTH:-}
time_limit=${SCAN_TIME_LIMIT:-14400}
full=${SCAN_FULL:-0}
simulator=${SCAN_SIMULATOR:-icarus}
jobs=${SCAN_JOBS:-2}
work=${SCAN_WORK:-}

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

while getopts "t:c:e:m:s:w:f" option; do
  case $option in
    t) top=$OPTARG ;;
    c) chains=$OPTARG ;;
    e) expected=$OPTARG ;;
    m) max_length=$OPTARG ;;
    s) simulator=$OPTARG ;;
    w) work=$OPTARG ;;
    f) full=1 ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))

# defaults by level
tile_final=build/flow/compositor_tile/results/asap7/compositor_tile/base/6_final.v
top_final=build/flow/compositor/results/asap7/compositor/base/6_final.v
netlists=("$@")
case $top in
  compositor_tile)
    [ ${#netlists[@]} -gt 0 ] || netlists=("$tile_final")
    chains=${chains:-core_clk:0-3}
    ;;
  compositor)
    [ ${#netlists[@]} -gt 0 ] || netlists=("$top_final" "$tile_final")
    chains=${chains:-core_clk:0-37 fabric_clk:38-39}
    ;;
esac
[ -n "$chains" ] || fail "no chain list for $top (use -c)"
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given for $top"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
done
case $simulator in
  icarus)
    command -v iverilog >/dev/null || fail "iverilog is not installed"
    command -v vvp >/dev/null || fail "vvp is not installed"
    ;;
  verilator)
    command -v verilator >/dev/null || fail "verilator is not installed"
    ;;
  *) fail "unknown simulator $simulator (icarus or verilator)" ;;
esac

# chain list, as a count or as clock:first-last items
case $chains in
  *[!0-9]*) ;;
  *) chains="core_clk:0-$((chains - 1))" ;;
esac
clocks=()
declare -A chain_clock=()
for item in $chains; do
  clock=${item%%:*}
  [ "$clock" != "$item" ] || fail "chain list item '$item' names no clock"
  index=-1
  for known in "${!clocks[@]}"; do
    [ "${clocks[$known]}" = "$clock" ] && index=$known
  done
  if [ $index -lt 0 ]; then
    index=${#clocks[@]}
    clocks+=("$clock")
  fi
  IFS=, read -r -a ranges <<< "${item#*:}"
  for range in "${ranges[@]}"; do
    [[ $range =~ ^([0-9]+)(-([0-9]+))?$ ]] || fail "bad chain range '$range'"
    first=${BASH_REMATCH[1]}
    last=${BASH_REMATCH[3]:-$first}
    for ((chain = first; chain <= last; chain++)); do
      [ -z "${chain_clock[$chain]:-}" ] || fail "chain $chain is listed twice"
      chain_clock[$chain]=$index
    done
  done
done
[ ${#clocks[@]} -le 15 ] || fail "more than 15 clocks"
width=0
for chain in "${!chain_clock[@]}"; do
  [ "$chain" -lt "$width" ] || width=$((chain + 1))
done

# nibble i of the parameter is chain i's clock plus one
select=""
for ((chain = width - 1; chain >= 0; chain--)); do
  if [ -n "${chain_clock[$chain]:-}" ]; then
    select+=$(printf %x $((chain_clock[$chain] + 1)))
  else
    select+=0
  fi
done

# expected lengths, one chain and length a line, or the flow's stitching report
declare -A expected_length=()
if [ -n "$expected" ]; then
  [ -s "$expected" ] || fail "expected lengths $expected are missing or empty"
  while read -r first second rest; do
    case $first in ''|'#'*) continue ;; esac
    clock=""
    if [ "$first" = chain ]; then
      chain=$second
      length=$(echo "$rest" | awk '{ for (i = 1; i < NF; i++) if ($i == "length") print $(i + 1) }')
      clock=$(echo "$rest" | awk '{ for (i = 1; i < NF; i++) if ($i == "clock") print $(i + 1) }')
    else
      chain=$first
      length=$second
    fi
    [[ $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || fail "bad line in $expected: $first $second $rest"
    [ -n "${chain_clock[$chain]:-}" ] || fail "$expected gives a length for chain $chain, which is not in the chain list"
    if [ -n "$clock" ] && [ "$clock" != "${clocks[${chain_clock[$chain]}]}" ]; then
      fail "$expected puts chain $chain on $clock, the chain list on ${clocks[${chain_clock[$chain]}]}"
    fi
    expected_length[$chain]=$length
  done < "$expected"
fi

# the marker search gives up after this many cycles
if [ -z "$max_length" ]; then
  if [ ${#expected_length[@]} -gt 0 ]; then
    longest=$(printf '%s\n' "${expected_length[@]}" | sort -n | tail -n 1)
    max_length=$((longest + longest / 4 + 64))
  else
    max_length=0
    for netlist in "${netlists[@]}"; do
      max_length=$((max_length + $(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_' "$netlist")))
    done
    [ $max_length -gt 0 ] || fail "the netlists hold no scan flop"
    max_length=$((max_length + 64))
  fi
fi

echo "scan_shift: $top, ${#chain_clock[@]} chains on ${clocks[*]}, marker search up to $max_length cycles, $simulator"
echo "scan_shift: netlists ${netlists[*]}"

work=${work:-build/checks}/scan_shift/$top
rm -rf "$work"
mkdir -p "$work"

# cell models, read from the kit and written out for each threshold voltage
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
models=()
for group in INVBUF SIMPLE AO OA SEQ; do
  models+=("$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v)
done
models+=("$platform/verilog/stdcell/empty.v")
for model in "${models[@]}"; do
  [ -s "$model" ] || fail "cell model $model is missing"
done
# With the kit's zero delays, a flop further down a clock tree of buffers and gates would take
# its neighbour's new value. For Icarus, flops and latches get 10 ps from clock to output in
# this copy. Verilator writes the kit's sequential tables as blocking assignments, which race
# the same way, and the delay would make its build several times slower. There the tables give
# way to the modules of tb/scan_shift_primitives.sv, which write nonblocking, and each table
# instance gets a name.
case $simulator in
  icarus)
    edits=(-e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/'
           -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/')
    ;;
  verilator)
    edits=(-e '/^\s*primitive\b/,/^\s*endprimitive\b/d'
           -e 's/^\(\s*\)\(altos_[a-z0-9_]*\) (/\1\2 \2_table (/')
    ;;
esac

# the gates that only form timing-check conditions are left out, which halves the run time
for vt in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "${edits[@]}" \
      -e '/\/\/ Additional timing wires/,/^\s*specify/{/^\s*specify/!d}' \
      "${models[@]}" > "$work/cells_$vt.v"
done
case $simulator in
  icarus)
    grep -q 'buf #0.01 (QN' "$work/cells_R.v" || fail "the flop output delay did not apply to the cell models"
    ;;
  verilator)
    grep -q 'altos_dff altos_dff_table (' "$work/cells_R.v" || fail "the flop tables were not renamed in the cell models"
    ! grep -q '^\s*primitive\b' "$work/cells_R.v" || fail "the cell models still hold tables"
    ;;
esac
[ "$(grep -c '^endmodule' "$work/cells_R.v")" = "$(cat "${models[@]}" | grep -c '^endmodule')" ] ||
  fail "the cell models lost modules in the copy"
macros=(rtl/models/*.v)

# shift cone
simulated=("${netlists[@]}")
if [ "$full" != 1 ]; then
  python3 scripts/scan_cone.py --top "$top" --out "$work/cone.v" \
    $(printf -- '--model %s ' "$work"/cells_*.v "${macros[@]}") "${netlists[@]}" || fail "the shift cone could not be traced"
  simulated=("$work/cone.v")
fi

# device under test
{
  echo "$top dut ("
  for index in "${!clocks[@]}"; do
    echo "  .${clocks[$index]} (clock[$index]),"
  done
  echo "  .scan_en (1'b1),"
  echo "  .scan_in (scan_in),"
  echo "  .scan_out (scan_out)"
  echo ");"
} > "$work/scan_shift_dut.svh"

start=$SECONDS
case $simulator in
  icarus)
    iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" -I "$work" \
      -P scan_shift_tb.CHAINS=$width -P scan_shift_tb.CLOCKS=${#clocks[@]} \
      -P "scan_shift_tb.CHAIN_CLOCK=$((4 * width))'h$select" \
      "$work"/cells_R.v "$work"/cells_L.v "$work"/cells_SL.v "${macros[@]}" \
      "${simulated[@]}" tb/scan_shift_tb.sv > "$work/compile.log" 2>&1
    status=$?
    grep -v -e "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | awk '!seen[$0]++' | head -n 40
    [ $status -eq 0 ] || fail "Icarus does not compile the netlists (see $work/compile.log)"
    ;;
  verilator)
    # the time of the data-flow peephole pass grows much faster than the netlist, and the
    # model runs for seconds without it
    verilator --cc --exe --main --timing -fno-dfg-peephole -j "$jobs" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module scan_shift_tb --Mdir "$work/verilator" -I"$work" \
      -GCHAINS=$width -GCLOCKS=${#clocks[@]} "-GCHAIN_CLOCK=$((4 * width))'h$select" \
      tb/scan_shift_primitives.sv "$work"/cells_R.v "$work"/cells_L.v "$work"/cells_SL.v \
      "${macros[@]}" "${simulated[@]}" tb/scan_shift_tb.sv > "$work/compile.log" 2>&1
    status=$?
    grep '^%Error' "$work/compile.log" | awk '!seen[$0]++' | head -n 40
    [ $status -eq 0 ] || { tail -n 20 "$work/compile.log"; fail "Verilator does not read the netlists (see $work/compile.log)"; }

    # The model is built once Verilator has exited, so that the two never hold memory together.
    # It runs for seconds, so the compiler does not optimize it.
    make -C "$work/verilator" -f Vscan_shift_tb.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
      Vscan_shift_tb > "$work/build.log" 2>&1 ||
      { tail -n 20 "$work/build.log"; fail "the compiler does not build the model (see $work/build.log)"; }
    ;;
esac
compiled=$SECONDS

# Verilator has two states and starts every flop, and every input cut from the cone, at 0.
# A clock gate that scan_en does not open then stays shut, as it would at x.
case $simulator in
  icarus) run=(vvp -n "$work/scan_shift.vvp") ;;
  verilator) run=("$work/verilator/Vscan_shift_tb" +verilator+rand+reset+0) ;;
esac
timeout "$time_limit" "${run[@]}" +max_length=$max_length > "$work/run.log" 2>&1
status=$?
finished=$SECONDS
[ $status -ne 124 ] || fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || { tail -n 20 "$work/run.log"; fail "$simulator ended with status $status"; }

# one line a chain
passed=0
failed=0
printf '%-6s %-12s %7s  %s\n' chain clock length result
for ((chain = 0; chain < width; chain++)); do
  [ -n "${chain_clock[$chain]:-}" ] || continue
  clock=${clocks[${chain_clock[$chain]}]}
  line=$(grep -m 1 "^scan_shift_tb: chain $chain clock " "$work/run.log")
  if [ -z "$line" ]; then
    length=-
    result="fail, no result from the simulation"
  else
    read -r _ _ _ _ _ _ length result <<< "$line"
    [ "$length" -ge 0 ] || length=-
    target=${expected_length[$chain]:-}
    if [ -n "$target" ] && [ "$length" != "$target" ]; then
      case $result in
        pass*) result="fail, length $length where $target is expected" ;;
        *) result="$result, $target expected" ;;
      esac
    fi
  fi
  case $result in
    pass*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  printf '%-6s %-12s %7s  %s\n' "$chain" "$clock" "$length" "$result"
done

echo "scan_shift: compile $((compiled - start)) s, simulation $((finished - compiled)) s, log in $work"
echo "scan_shift: $passed passed, $failed failed"
[ $failed -eq 0 ]
