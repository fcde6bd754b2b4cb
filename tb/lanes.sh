#!/bin/sh
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${LANES_OUT:-$ROOT/build/lanes-bench}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
PERIOD=${PERIOD_NS:-8.51}
WORDS=${TRACE_WORDS:-512}
RUNS="workload threshold tot shape events baseline gap"
cd "$ROOT" || exit 1

passed=0
failed=0
for lanes in 12 16; do
  work="$OUT/$lanes"
  rm -rf "$work"
  mkdir -p "$work"

  # CASES
  # The derivative's cases hold only what differs from the 512-word ones, so both are made.
  if ! python3 model/gen_cases.py --lanes "$lanes" --trace-words 512 --out "$work/cases" > "$work/gen_cases.log" 2>&1 ||
     { [ "$WORDS" != 512 ] && ! python3 model/gen_cases.py --lanes "$lanes" --trace-words "$WORDS" \
         --out "$work/cases" >> "$work/gen_cases.log" 2>&1; }; then
    tail -5 "$work/gen_cases.log"
    echo "lanes $lanes: case generation failed ($work/gen_cases.log)"
    failed=$((failed + 1))
    continue
  fi

  # RTL COPY
  cp -r rtl "$work/rtl"
  sed -i "s/parameter int LANES = 8\b/parameter int LANES = $lanes/" "$work/rtl/trg_chip.sv"
  if ! grep -q "parameter int LANES = $lanes\b" "$work/rtl/trg_chip.sv"; then
    echo "lanes $lanes: no LANES default found in trg_chip.sv"
    failed=$((failed + 1))
    continue
  fi

  # BUILD
  verilator --binary --timing -j "${THREADS:-4}" --output-split 3000 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module trg_tb +define+FUNCTIONAL +define+TRACE_WORDS="$WORDS" -Itb --Mdir "$work/obj" -o trg_tb \
    "$work/rtl/trg_pkg.sv" $(ls "$work"/rtl/*.sv | grep -v trg_pkg.sv) \
    "$KIT/sg13g2_io/verilog/sg13g2_io.v" \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_${WORDS}x32_c2_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/trg_tb.sv > "$work/build.log" 2>&1 || {
      tail -30 "$work/build.log"
      echo "lanes $lanes: bench build failed ($work/build.log)"
      failed=$((failed + 1))
      continue
    }

  # CASE RUNS
  for run in $RUNS; do
    log="$work/$run.log"
    start=$(date +%s.%N)
    "$work/obj/trg_tb" +test=$run +cases=$work/cases +period_ns=$PERIOD > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      printf 'lanes %-3s %-10s pass %6.1f s\n' "$lanes" "$run" "$seconds"
    else
      failed=$((failed + 1))
      printf 'lanes %-3s %-10s FAIL %6.1f s  (%s)\n' "$lanes" "$run" "$seconds" "$log"
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
