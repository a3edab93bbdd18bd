#!/usr/bin/env bash
# Sign-off runs and the project's own checks of every revision

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
logs=build/signoff_checks
mkdir -p $logs
# Extra options of the sign-off command, such as --record
read -r -a signoff_options <<< "${SIGNOFF_OPTIONS:-}"

# Count one result
count() {
    local name=$1 status=$2 started=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "signoff: $name: PASS after $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name: FAIL after $((SECONDS - started)) s, last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Start one check in the background, and count it when it ends
background_names=()
background_pids=()
background_starts=()
start() {
    local name=$1
    shift
    echo "signoff: $name: running"
    "$@" > "$logs/$name.log" 2>&1 &
    background_names+=("$name")
    background_pids+=($!)
    background_starts+=($SECONDS)
}
collect() {
    local index
    for index in "${!background_pids[@]}"; do
        wait "${background_pids[$index]}"
        count "${background_names[$index]}" $? "${background_starts[$index]}"
    done
    background_names=()
    background_pids=()
    background_starts=()
}

# Run one check, log it, and count it
check() {
    local name=$1
    shift
    local started=$SECONDS
    echo "signoff: $name: running"
    "$@" > "$logs/$name.log" 2>&1
    count "$name" $? "$started"
}

# Run the sign-off command, which passes only on SIGNOFF PASS
# An open verdict, whose failures are all on the pending list, also exits with 0.
signoff_pass() {
    set -o pipefail
    signoff run "$@" 2>&1 | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'
}

# Build revision B from revision A's final layout beside A's sign-off run
# The ECO's passes run the sign-off command only for parasitics, never a whole run.
start revb-layout make revb

# Revision A
check command signoff_pass signoff/pucch_detector.toml "${signoff_options[@]}"
check scan-flush make scan-flush
check four-state make four-state
check equivalence make equivalence
check check-floorplan make check-floorplan
check check-place make check-place
check pin-order-check make pin-order-check
check measure make measure
check forecast make forecast

# Revision B
# The hand-off views and the path reports run apart, with make views and make paths: beside B's sign-off run they
# took the machine's memory close to its end.
collect
start eco-layouts make a1 b1
check command-revb signoff_pass signoff/pucch_detector_revb.toml "${signoff_options[@]}"
check check-revb make check-revb
check check-revb-floorplan make check-revb-floorplan
check check-revb-place make check-revb-place
check scan-flush-revb make scan-flush-revb
check four-state-revb make four-state-revb
check equivalence-revb make equivalence-revb
check check-spares make check-spares SPARES_DEF=build/flow/final/final.def

# Revisions A1 and B1, by the metal-only ECO on A's and B's final layouts
# The patched bench generates the cases that A1's and B1's sign-off runs read.
collect
check eco-bench make eco-bench
check eco-bench-unpatched make eco-bench-unpatched
for revision in a1 b1; do
    check command-$revision signoff_pass signoff/pucch_detector_$revision.toml "${signoff_options[@]}"
    check compare-gds-$revision make compare-gds-$revision
    check check-eco-cells-$revision make check-eco-cells-$revision
    check equivalence-$revision make equivalence-$revision
    check scan-flush-$revision make scan-flush-$revision
    check four-state-$revision make four-state-$revision
done

if [ "$failed" -gt 0 ]; then
    echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
