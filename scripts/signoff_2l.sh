#!/usr/bin/env bash
# Sign-off runs and the project's own checks of the two-lane derivative

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
logs=build/signoff_checks2l
mkdir -p $logs
# Extra options of the sign-off command, such as --record
read -r -a signoff_options <<< "${SIGNOFF_OPTIONS:-}"

# Run one check, log it, and count it
check() {
    local name=$1
    shift
    local started=$SECONDS
    echo "signoff-2l: $name: running"
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "signoff-2l: $name: PASS after $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff-2l: $name: FAIL after $((SECONDS - started)) s, last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Run the sign-off command, which passes only on SIGNOFF PASS
signoff_pass() {
    set -o pipefail
    signoff run "$@" 2>&1 | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'
}

# The derivative
check command signoff_pass signoff/pucch_detector_2l.toml "${signoff_options[@]}"
check two-lane-bench make two-lane-bench
check scan-flush make 2l-scan-flush
check four-state make 2l-four-state
check equivalence make 2l-equivalence
check check-floorplan make 2l-check-floorplan
check channels-broken make 2l-two-lane-channels-broken
check check-place make 2l-check-place
check check-spares make 2l-check-spares SPARES_DEF=build/flow2l/final/final.def
check measure make 2l-measure

# Its revision B, by B's ECO on the derivative's routed layout
check revb-layout make 2l-revb
check command-revb signoff_pass signoff/pucch_detector_2l_revb.toml "${signoff_options[@]}"
check check-revb make 2l-check-revb
check scan-flush-revb make 2l-scan-flush-revb
check four-state-revb make 2l-four-state-revb
check equivalence-revb make 2l-equivalence-revb

if [ "$failed" -gt 0 ]; then
    echo "signoff-2l: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
