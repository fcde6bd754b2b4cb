#!/usr/bin/env bash
set -euo pipefail
netlist="$1"
folder="$(realpath -m "$2")"

# The checker refuses paths through links and inputs in its working folder, so it works in the real folder with its
# inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/netlist.v"
cp tools/eqcheck_pads.v "$folder/in/pads.v"
cp -rL "$(dirname "$SYNTH_NETLIST")/stages" "$folder/in/stages"

# Pads are read as logic from the models here, not from their Liberty.
libraries=$(printf '%s\n' $LIB_SLOW | grep -v sg13g2_io)

# REFERENCE
gatesyn ref --top "$TOP" -G "LANES=$LANES" -D "TRACE_WORDS=$TRACE_WORDS" $(printf -- '--lib %s ' $libraries) \
    --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" \
    $RTL_FILES tools/eqcheck_pads.v tools/eqcheck_supply_pads.v 2>&1 | tee "$folder/reference.log"

# JOB
# Scan is compared in functional mode. The scan-out pins stay compared, because with test_mode low their
# multiplexers pass the functional outputs.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/pads.v', 'in/reference.v.boxes']
verilog_design1_top: $TOP
verilog_design2_top: $TOP
liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, adc_clk, tck]
constants: {scan_enable: 0, test_mode: 0}
control_rule: off
ignored_cells: [sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss]
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

cd "$folder"
eqcheck --config job.yaml
