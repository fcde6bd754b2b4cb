#!/usr/bin/env bash
set -uo pipefail

# Every step runs whatever the steps before it gave, so one release run lists every failure. With --own only the
# project's own checks on the final netlist and layout run, without the sign-off command.
own_only=0
if [ "${1:-}" = "--own" ]; then
    own_only=1
fi

build="${BUILD:-build}"
design="${DESIGN:-trg_chip}"
log_dir="$build/release"
mkdir -p "$log_dir"
rm -f "$log_dir/summary.txt"
passed=0
failures=()

step() {
    local name="$1"
    shift
    local log="$log_dir/${name}.log"
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS ${name} ($((SECONDS - start)) s)"
    else
        failures+=("$name")
        echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log"
    fi
}

final=(CHECK_NETLIST="$build/layout/6_final.v" CHECK_DEF="$build/layout/6_final.def")

# LAYOUT AND VIEWS
if [ "$own_only" -eq 0 ]; then
    step views make --no-print-directory views
    step views-cases make --no-print-directory views-check-bad
fi

# SIGN-OFF
if [ "$own_only" -eq 0 ]; then
    step signoff make --no-print-directory signoff-run
    step pad-currents make --no-print-directory pad-currents
    step pad-currents-cases make --no-print-directory pad-currents-bad
fi

# NETLIST CHECKS
for target in scan-shift reset-xcheck mbist-sim macro-grid hold-share tm2-spacing shift-ir shift-ir-bad \
        floorplan-check-final floorplan-check-final-bad tap-edge-final mbist-twice spi-miso; do
    step "$target" make --no-print-directory "$target" "${final[@]}"
done

# TEST PATTERNS
for target in atpg-replay atpg-replay-bad atpg-inject atpg-units atpg-units-bad atpg-transition-replay \
        atpg-transition-replay-bad atpg-transition-inject atpg-transition-units atpg-transition-timed capture-ir \
        capture-ir-bad; do
    step "$target" make --no-print-directory "$target" "${final[@]}"
done

# CELL LIBERTY
step liberty-slacks make --no-print-directory liberty-slacks

# BOUNDARY SCAN
step bsdl-replay-cases make --no-print-directory bsdl-replay-bad BSDL_NETLIST="$build/layout/6_final.v" \
    BSDL_PINS="$build/views/${design}_pins.tsv"
step boundary-paths make --no-print-directory boundary-paths

# SUMMARY
# A failed sign-off is listed by its failed checks, from the command's closing lines.
checks=()
if [ "$own_only" -eq 0 ] && [ -f "$log_dir/signoff.log" ]; then
    mapfile -t checks < <(awk '$1 == "FAIL" && NF > 1 { print "signoff " $2 }' "$log_dir/signoff.log")
fi
if [ "${#checks[@]}" -gt 0 ]; then
    kept=()
    for name in "${failures[@]}"; do
        [ "$name" = signoff ] || kept+=("$name")
    done
    failures=("${kept[@]}" "${checks[@]}")
fi
if [ "${#failures[@]}" -gt 0 ]; then
    echo "failed:"
    printf '  %s\n' "${failures[@]}"
fi
echo "${passed} passed, ${#failures[@]} failed" | tee "$log_dir/summary.txt"
[ "${#failures[@]}" -eq 0 ]
