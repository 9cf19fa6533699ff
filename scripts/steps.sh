# step NAME COMMAND...: runs a command into $out/NAME.log and counts it as passed or failed
passed=0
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
    fi
}
