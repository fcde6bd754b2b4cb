#!/bin/sh
# Builds both testbench tops in Verilator and runs every run of each; the last line counts the verdicts.
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
PERIOD=${PERIOD_NS:-8.51}
# TRACE_WORDS picks the build: 512 for trg_chip, 1024 for the derivative. The RTL and the bench take it as a define,
# and the kit's SRAM model follows it.
WORDS=${TRACE_WORDS:-512}
case "$WORDS" in
  512) BUILD=${BENCH_BUILD:-$ROOT/build/tb} ;;
  1024) BUILD=${BENCH_BUILD:-$ROOT/build/tb_1024} ;;
  *) echo "TRACE_WORDS is $WORDS, the chip is built with 512 or 1024"; echo "0 passed, 1 failed"; exit 2 ;;
esac
SRAM_MODEL=$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_${WORDS}x32_c2_bm_bist.v
# The mutant check points RTL_DIR at a patched copy of the RTL, builds trg_tb alone (BENCH_TOPS) and compiles with
# -O0 (BENCH_CFLAGS). BENCH_RUN_SECONDS bounds each run, so that a run that hangs fails.
RTL=${RTL_DIR:-rtl}
TOPS=${BENCH_TOPS:-"trg_tb trg_mbist_fault_tb"}
mkdir -p "$BUILD"
cd "$ROOT" || exit 1
[ -f "$RTL/trg_pkg.sv" ] || { echo "build of the bench failed: no RTL in $RTL"; echo "0 passed, 1 failed"; exit 2; }
[ -f "$SRAM_MODEL" ] || { echo "build of the bench failed: no $SRAM_MODEL"; echo "0 passed, 1 failed"; exit 2; }

build() {
  verilator --binary --timing -j "${THREADS:-4}" --output-split 3000 -CFLAGS "${BENCH_CFLAGS:--O1}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module "$1" +define+FUNCTIONAL +define+TRACE_WORDS="$WORDS" -Itb --Mdir "$BUILD/$1" -o "$1" \
    "$RTL/trg_pkg.sv" $(ls "$RTL"/*.sv | grep -v trg_pkg.sv) \
    "$KIT/sg13g2_io/verilog/sg13g2_io.v" \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$SRAM_MODEL" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "tb/$1.sv" > "$BUILD/$1.build.log" 2>&1 || { tail -30 "$BUILD/$1.build.log"; echo "build of $1 failed"; echo "0 passed, 1 failed"; exit 2; }
}

# BUILDS
for top in $TOPS; do
  build "$top"
done

# RUNS
# Each run is TOP:PLUSARGS, plusargs joined by commas. The fault runs are the [[extra_bench]] of the
# sign-off configuration. The bridges need 0x55555555, 0x33333333 and 0x0F0F0F0F, one each, and the derivative
# adds faults at addresses of ten bits.
FAULT_RUNS="trg_mbist_fault_tb:fault=6:100:5:0
  trg_mbist_fault_tb:fault=6:300:9:0,second_fault=8:300:9:0
  trg_mbist_fault_tb:fault=2:40:21:1,second_fault=6:100:5:0
  trg_mbist_fault_tb:bridges=0:10:1:0+3:20:2:0+7:30:4:0"
if [ "$WORDS" = 1024 ]; then
  FAULT_RUNS="$FAULT_RUNS trg_mbist_fault_tb:fault=4:1000:17:1,second_fault=8:700:3:0"
fi
RUNS=${BENCH_RUNS:-"trg_tb:test=workload trg_tb:test=threshold trg_tb:test=tot trg_tb:test=shape trg_tb:test=events
  trg_tb:test=baseline trg_tb:test=gap trg_tb:test=spi+pps trg_tb:test=jtag+mbist_reset trg_tb:test=boundary
  trg_tb:test=resets+spi_reset trg_tb:test=resets,seed=2 $FAULT_RUNS"}
passed=0
failed=0
bench_seconds=0
for entry in $RUNS; do
  top=${entry%%:*}
  run=${entry#*:}
  args=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  log="$BUILD/$top.$(echo "$run" | tr '=,:' '___').log"
  start=$(date +%s.%N)
  timeout "${BENCH_RUN_SECONDS:-600}" "$BUILD/$top/$top" $args +period_ns=$PERIOD > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$top" = trg_tb ]; then
    bench_seconds=$(echo "$bench_seconds + $seconds" | bc)
  fi
  # the simulator's own closing report lines begin with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-58s pass %6.1f s\n' "$entry" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-58s FAIL %6.1f s  (%s)\n' "$entry" "$seconds" "$log"
  fi
done
printf 'TRACE_WORDS %s: the runs of trg_tb took %.1f s together\n' "$WORDS" "$bench_seconds"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
