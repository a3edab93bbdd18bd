#!/usr/bin/env bash
# Continuous integration steps

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step, log it, and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local started=$SECONDS
    echo "ci: $name: running"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: PASS after $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAIL after $((SECONDS - started)) s, last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# Compare a fresh generation of the bench cases with the committed ones
cases_current() {
    rm -rf build/ci/cases
    python3 -B model/gen_cases.py build/ci/cases && diff -r -x README.rst -x mutants -x faults.toml build/ci/cases tests/cases
}

step model python3 -B model/test_model.py
step cases cases_current
step function signoff run signoff/pucch_detector.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff
step mutant-proofs make mutant-proofs
step bench-faults make bench-faults bench-faults-broken
step revb-config signoff validate signoff/pucch_detector_revb.toml
step a1-config signoff validate signoff/pucch_detector_a1.toml
step b1-config signoff validate signoff/pucch_detector_b1.toml
step eco-bench make eco-bench eco-bench-unpatched
step place make place
step check-place make check-place
step check-floorplan make check-floorplan
step equivalence make placed-netlist equivalence CHECK_NETLIST=build/checks/place.v EQUIVALENCE_HINTS=1
step early signoff run signoff/pucch_detector.toml --early build/flow/place/place.def --out build/ci/early

# Two-lane derivative
step 2l-config signoff validate signoff/pucch_detector_2l.toml
step 2l-revb-config signoff validate signoff/pucch_detector_2l_revb.toml
step 2l-function signoff run signoff/pucch_detector_2l.toml --only lock,design,bench --out build/ci/signoff_2l
step 2l-bench make two-lane-bench two-lane-bench-broken two-lane-bench-broken-monitor
step 2l-mutant-proofs make mutant-proofs-2l

if [ "$failed" -gt 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
