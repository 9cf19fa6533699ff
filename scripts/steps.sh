# step NAME COMMAND...: runs a command into $out/NAME.log and counts it as passed or failed
passed=0
kept=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" | sed 's/^/      /'
        return 1
    fi
}

# lane NAME COMMAND...: runs steps in the background with counts of their own, which join_lane NAME adds in
declare -A lanes

lane() {
    local name=$1
    shift
    (
        passed=0
        kept=0
        failed=0
        failures=""
        "$@"
        echo "$passed $kept $failed$failures" > "$out/$name.counts"
    ) &
    lanes[$name]=$!
}

join_lane() {
    local name=$1 lane_passed lane_kept lane_failed lane_failures
    wait "${lanes[$name]}"
    if [ -s "$out/$name.counts" ] && read -r lane_passed lane_kept lane_failed lane_failures < "$out/$name.counts"; then
        passed=$((passed + lane_passed))
        kept=$((kept + lane_kept))
        failed=$((failed + lane_failed))
        [ -z "$lane_failures" ] || failures="$failures $lane_failures"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name, its steps left no count"
    fi
    rm -f "$out/$name.counts"
}
