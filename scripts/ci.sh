#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Continuous-integration steps of the scamander level
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-6}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - started)) s"
    fi
}

# The verdict line must be PARTIAL; FAIL and ERROR exit non-zero already
signoff_partial() {
    local log=$1
    shift
    signoff run signoff/scamander.toml -j "$threads" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

generated_cases_match() {
    rm -rf build/cases-check
    python3 model/gen_cases.py build/cases-check && diff -r -q tests/cases build/cases-check
}

# The check must also refuse a configuration with one feed point moved
power_sources_current() {
    python3 scripts/bump_sources.py --check signoff/scamander.toml || return 1
    sed '0,/\["M9", *8.96, *27.00\]/s//["M9",    9.96,   27.00]/' signoff/scamander.toml > build/bad_sources.toml
    if python3 scripts/bump_sources.py --check build/bad_sources.toml 2>/dev/null; then
        echo "bump_sources.py passed a moved feed point"
        return 1
    fi
}

# The bench that sign-off built, on further seeds of its random runs
bench_seeds() {
    local bench=build/signoff-ci-function/bench/obj/bench
    [ -x "$bench" ] || { echo "no bench built at $bench"; return 1; }
    local status=0
    local plusargs
    plusargs=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
    for seed in 2 3 4; do
        for test in $plusargs; do
            if "$bench" +verilator+seed+$seed +seed=$seed "$test" +period_ns=0.90422 > "build/bench-seed$seed-${test#+test=}.log" 2>&1 \
                && grep -q 'BENCH PASS' "build/bench-seed$seed-${test#+test=}.log"; then
                echo "seed $seed $test: pass"
            else
                echo "seed $seed $test: FAIL"
                status=1
            fi
        done
    done
    return $status
}

mkdir -p build

# Model and cases
step model-tests python3 -m pytest -q tests
step cases-current generated_cases_match
step power-sources power_sources_current

# RTL and testbench
step signoff-function signoff_partial build/ci-function.log \
    --only lock,design,bench,coverage,mutants --out build/signoff-ci-function
step bench-seeds bench_seeds

# Flow through placement
step flow-place make place FLOW_THREADS="$threads"
step flow-checks make check-place
step signoff-early signoff_partial build/ci-early.log \
    --early build/flow/results/asap7/scamander/base/3_place.odb --out build/signoff-ci-early
step floorplan-rules make check-floorplan

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
