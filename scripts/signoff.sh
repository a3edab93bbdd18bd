#!/usr/bin/env bash
# Sign-off run and the project's own checks

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
mkdir -p build/signoff_checks

# Run one check, log it, and count it
check() {
    local name=$1
    shift
    local log=build/signoff_checks/$name.log
    local started=$SECONDS
    echo "signoff: $name: running"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name: PASS after $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name: FAIL after $((SECONDS - started)) s, last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

check command signoff run signoff/pucch_detector.toml
check scan-flush make scan-flush
check four-state make four-state
check equivalence make equivalence
check check-floorplan make check-floorplan
check check-place make check-place
check measure make measure
check forecast make forecast

if [ "$failed" -gt 0 ]; then
    echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
