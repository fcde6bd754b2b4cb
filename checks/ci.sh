#!/usr/bin/env bash
set -uo pipefail

passed=0
failed=0
failures=()
mkdir -p build/ci
rm -f build/ci/summary.txt

step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS ${name} ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log"
    fi
}

# STEPS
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
step boundary-mutants make boundary-mutants
step boundary-mutants-cases make boundary-mutants-bad
step gate-leak make gate-leak-rtl
step gate-leak-cases make gate-leak-rtl-bad

# SUMMARY
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed" | tee build/ci/summary.txt
[ "$failed" -eq 0 ]
