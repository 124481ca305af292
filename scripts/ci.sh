#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Continuous-integration steps of both levels
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-6}
levels=(scamander scamander_l4)
mkdir -p build/ci

# Each step leaves one line in build/ci/steps.txt, so that the steps of the
# two levels, which run side by side, are counted together.
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "=== $name: passed in $((SECONDS - started)) s"
        echo "passed $name" >> build/ci/steps.txt
    else
        echo "=== $name: FAILED in $((SECONDS - started)) s"
        echo "failed $name" >> build/ci/steps.txt
    fi
}

design_of() {
    [ "$1" = scamander ] && echo design.json || echo "designs/$1.json"
}

flow_config_of() {
    [ "$1" = scamander ] && echo flow/config.mk || echo flow/config_l4.mk
}

# The verdict line must be PARTIAL; FAIL and ERROR exit non-zero already
signoff_partial() {
    local level=$1 log=$2
    shift 2
    signoff run "signoff/$level.toml" -j "$threads" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

generated_cases_match() {
    rm -rf build/ci/cases-3 build/ci/cases-4
    python3 model/gen_cases.py --lanes 3 build/ci/cases-3 && diff -r -q tests/cases build/ci/cases-3 &&
        python3 model/gen_cases.py --lanes 4 build/ci/cases-4 && diff -r -q tests/cases_l4 build/ci/cases-4
}

# The check must also refuse a configuration with one feed point moved
power_sources_current() {
    local level
    for level in "${levels[@]}"; do
        python3 scripts/bump_sources.py --check "signoff/$level.toml" --flow-config "$(flow_config_of "$level")" || return 1
    done
    sed '0,/\["M9", *8.96, *27.00\]/s//["M9",    9.96,   27.00]/' signoff/scamander.toml > build/ci/bad_sources.toml
    if python3 scripts/bump_sources.py --check build/ci/bad_sources.toml 2>/dev/null; then
        echo "bump_sources.py passed a moved feed point"
        return 1
    fi
}

# The derivative's top must be the generator's output, and the generator
# must refuse a top it cannot edit
l4_top_current() {
    python3 scripts/gen_l4_top.py --check || return 1
    sed 's/parameter int LANES = 3/parameter int LANES = 5/' rtl/scamander.sv > build/ci/bad_top.sv
    if python3 scripts/gen_l4_top.py --check --source build/ci/bad_top.sv 2>/dev/null; then
        echo "gen_l4_top.py passed a top without the LANES default it edits"
        return 1
    fi
}

# The four-lane bench must fail at the ID read on a three-lane top, and pass
# on its own
bench_lane_mismatch() {
    tests/bench_lane_mismatch.sh build/ci/lane-mismatch || return 1
    if tests/bench_lane_mismatch.sh build/ci/lane-mismatch-real rtl/l4/scamander_l4.sv > build/ci/lane-mismatch-real.log 2>&1; then
        echo "bench_lane_mismatch.sh passed the four-lane top"
        return 1
    fi
}

# The bench that sign-off built, on further seeds of its random runs
bench_seeds() {
    local level=$1
    local bench=build/ci/$level-function/bench/obj/bench
    [ -x "$bench" ] || { echo "no bench built at $bench"; return 1; }
    local status=0 seed test plusargs log
    plusargs=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$(design_of "$level")")
    for seed in 2 3 4; do
        for test in $plusargs; do
            log=build/ci/$level-seed$seed-${test#+test=}.log
            if "$bench" +verilator+seed+$seed +seed=$seed "$test" +period_ns=0.90422 > "$log" 2>&1 \
                && grep -q 'BENCH PASS' "$log"; then
                echo "$level seed $seed $test: pass"
            else
                echo "$level seed $seed $test: FAIL"
                status=1
            fi
        done
    done
    return $status
}

# RTL, bench and flow through placement of one level
level_steps() {
    local level=$1
    local results
    results=$([ "$level" = scamander ] && echo build/flow || echo "build/$level/flow")/results/asap7/$level/base

    step "$level signoff-function" signoff_partial "$level" "build/ci/$level-function.log" \
        --only lock,design,bench,coverage,mutants --out "build/ci/$level-function"
    step "$level bench-seeds" bench_seeds "$level"
    step "$level short-symbol-bad" make short-symbol-bad LEVEL="$level"
    step "$level chain-sim" make chain-sim chain-sim-bad LEVEL="$level"

    step "$level flow-place" make place LEVEL="$level" FLOW_THREADS="$threads"
    step "$level flow-checks" make check-place LEVEL="$level"
    step "$level signoff-early" signoff_partial "$level" "build/ci/$level-early.log" \
        --early "$results/3_place.odb" --out "build/ci/$level-early"
    step "$level floorplan-rules" make check-floorplan LEVEL="$level"
}

rm -f build/ci/steps.txt

# Model, cases and generated files
step model-tests python3 -m pytest -q tests
step cases-current generated_cases_match
step l4-top-current l4_top_current
step power-sources power_sources_current
step bench-lane-mismatch bench_lane_mismatch

# Both levels side by side, each in its own build folder
for level in "${levels[@]}"; do
    level_steps "$level" > "build/ci/$level.log" 2>&1 &
done
wait

for level in "${levels[@]}"; do
    echo
    echo "=== $level steps (build/ci/$level.log)"
    grep -E '^=== .*: (passed|FAILED) in' "build/ci/$level.log"
done

echo
grep '^failed ' build/ci/steps.txt
passed=$(grep -c '^passed ' build/ci/steps.txt)
failed=$(grep -c '^failed ' build/ci/steps.txt)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$((passed + failed))" -eq $((5 + 8 * ${#levels[@]})) ]
