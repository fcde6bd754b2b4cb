#!/usr/bin/env bash
set -uo pipefail

mkdir -p build/ci
rm -f build/ci/summary.txt build/ci/*.status

# A step's log, status and time go to build/ci, so that steps of two lanes can run at once.
step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" > "build/ci/${name}.status"
        echo "PASS ${name} ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "build/ci/${name}.status"
        echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log"
    fi
}

# DERIVATIVE
# The 1024-sample build runs beside the 512-sample one on four threads: its lock, design, bench and coverage checks,
# the flow through global placement with the early sign-off and the floorplan check on that placement, and its depth
# mutants, three at a time.
derivative() {
    local build=(DESIGN=trg_chip_1k THREADS=4 SIGNOFF_BENCH_CHECKS=lock,design,bench,coverage)
    step signoff-bench-1k make "${build[@]}" signoff-bench
    step synthesis-1k make "${build[@]}" synth
    step layout-1k make "${build[@]}" place
    step signoff-early-1k make "${build[@]}" early
    step floorplan-1k make "${build[@]}" floorplan-check
    step depth-mutants make "${build[@]}" DEPTH_MUTANT_JOBS=3 depth-mutants
    step depth-mutants-cases make "${build[@]}" DEPTH_MUTANT_JOBS=3 depth-mutants-bad
}

# PRODUCT
product() {
    step deps-cases make deps-check-bad
    step model make model-tests
    step signoff-bench make signoff-bench
    step synthesis make synth
    step layout make place
    step flow-reports make flow-check
    step flow-reports-cases make flow-check-bad
    step equivalence make equiv
    step signoff-early make early
    step floorplan make floorplan-check
    step floorplan-cases make floorplan-check-bad
    step own-checks make own-checks
    step own-checks-cases make own-checks-bad
    step atpg-sample make atpg-sample
    step atpg-sample-cases make atpg-sample-bad
    step atpg-spare-cases make atpg-spare-bad
    step atpg-transition-sample make atpg-transition-sample
    step atpg-transition-sample-cases make atpg-transition-sample-bad
    step tap-edge make tap-edge-rtl
    step tap-edge-cases make tap-edge-rtl-bad
    step mbist-twice make mbist-twice-rtl
    step mbist-twice-cases make mbist-twice-rtl-bad
    step spi-miso make spi-miso-rtl
    step spi-miso-cases make spi-miso-rtl-bad
    step gate-leak make gate-leak-rtl
    step gate-leak-cases make gate-leak-rtl-bad
}

# STEPS
# The boundary mutants take every core, so they run once both lanes are done.
derivative &
product
wait
step boundary-mutants make boundary-mutants
step boundary-mutants-cases make boundary-mutants-bad

# SUMMARY
passed=$(grep -l '^pass' build/ci/*.status | wc -l)
failures=$(grep -l '^FAIL' build/ci/*.status | xargs -r -n 1 basename | sed 's/\.status$//' | tr '\n' ' ')
failed=$(grep -l '^FAIL' build/ci/*.status | wc -l)
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures}"
fi
echo "${passed} passed, ${failed} failed" | tee build/ci/summary.txt
[ "$failed" -eq 0 ]
