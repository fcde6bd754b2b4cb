#!/bin/sh
# Builds the testbench in Verilator and runs every bench run; the last line counts the verdicts.
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BENCH_BUILD:-/var/cache/peel-trg/build/tb}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
PERIOD=${PERIOD_NS:-8.51}
mkdir -p "$BUILD"
cd "$ROOT" || exit 1

verilator --binary --timing -j 8 --output-split 3000 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module trg_tb +define+FUNCTIONAL -Itb --Mdir "$BUILD/obj" -o trg_tb \
  rtl/trg_pkg.sv $(ls rtl/*.sv | grep -v trg_pkg.sv) \
  "$KIT/sg13g2_io/verilog/sg13g2_io.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/trg_tb.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "0 passed, 1 failed"; exit 1; }

RUNS=${BENCH_RUNS:-"test=workload test=threshold test=tot test=shape test=events test=baseline test=gap test=spi test=pps test=jtag test=resets test=resets,seed=2"}
passed=0
failed=0
for run in $RUNS; do
  args=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  log="$BUILD/$(echo "$run" | tr '=,' '__').log"
  start=$(date +%s.%N)
  "$BUILD/obj/trg_tb" $args +period_ns=$PERIOD > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing report lines begin with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-24s pass %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-24s FAIL %6.1f s  (%s)\n' "$run" "$seconds" "$log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
