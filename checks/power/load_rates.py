"""Measures how often each register bank of the final netlist takes a new value in the RTL workload run.

A probe module is written beside the testbench, with one vector per bank made of the RTL bits that the netlist's flops
are named after. At each falling core_clk edge whose rising edge lies in the stimulus window, a bank counts one load if
any bit differs from the last falling edge. A load that keeps the value is not seen, so the figure is a lower bound.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import simrun

NAME = "power load rates"
TOP = "trg_tb"
PROBE_TOP = "power_load_probe"
FLOP_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\(u_core\.\S+?)\$_\w+\s", re.M)
FIGURE = re.compile(r"^FIGURE (stimulus_start_ns|stimulus_end_ns) ([0-9.eE+-]+)$")
PROBE_LINE = re.compile(r"^PROBE (CYCLES|LOAD|ENABLE) (\d+) (\d+)(?: (\d+))?$")

# Enables of ungated banks, as the RTL names them in the register's own module. Each entry is the module, the
# registers that load under the enable, and the expression, evaluated in the module by a bind.
ENABLES = [
    ("trg_merge", ["s1_diff_high", "s1_diff_low", "s1_saturated", "s1_high", "s1_low"], "s0_valid"),
    ("trg_merge", ["s2_product", "s2_diff_high", "s2_saturated", "s2_high", "s2_low"], "s1_valid"),
    ("trg_merge", ["s3_merged", "s3_saturated"], "s2_valid"),
    ("trg_baseline", ["s3_delta"], "s2_valid"),
    ("trg_baseline", ["base"], "s3_valid && !s3_hold"),
    ("trg_baseline", ["base_lag"], "s3_valid"),
    ("trg_shape", ["a_pmt", "a_parity", "a_magnitude", "a_corrected"], "coef_valid"),
    ("trg_shape", ["lower_operand", "upper_operand"], "coef_valid || busy"),
    ("trg_shape", ["b_strong", "b_first", "b_last", "b_pmt", "b_parity", "b_lower", "b_upper", "b_corrected"], "busy"),
    ("trg_threshold", ["over_run", "s4_over"], "s3_valid"),
    ("trg_timestamp", ["pps_count", "last_second"], "pps_edge"),
    ("trg_dct", ["coef_value"], "sum_valid"),
]


def bank_of(bit_name):
    return re.sub(r"(\[\d+\])+$", "", bit_name)


def netlist_banks(netlist):
    """Bank name to its RTL bit names, for every flop of u_core with a register name."""
    simrun.need_files(NAME, [netlist])
    with open(netlist) as handle:
        text = handle.read()
    banks = {}
    for cell, bit in INSTANCE.findall(text):
        if FLOP_CELL.match(cell):
            banks.setdefault(bank_of(bit), []).append(bit)
    if not banks:
        simrun.fail(NAME, f"no u_core flops in {netlist}")
    return banks


def bank_value(bank, bits):
    """The RTL expression of a bank and a width that holds it.

    Synthesis names a packed array's bits by one flat index, so a bank with one index is read whole. With more
    indices, the leading ones select elements of an unpacked array, and each element is read whole. Constant bits
    may be gone from the netlist, so the width is given a margin.
    """
    elements = {}
    for bit in bits:
        indices = [int(index) for index in re.findall(r"\[(\d+)\]", bit[len(bank):])] or [0]
        prefix = bank + "".join(f"[{index}]" for index in indices[:-1])
        elements[prefix] = max(elements.get(prefix, 0), indices[-1] + 1)
    width = 2 * sum(elements.values()) + 64
    terms = ", ".join(f"trg_tb.dut.{element}" for element in sorted(elements))
    return f"{{{terms}}}", width


def write_probe(path, banks, enables):
    names = sorted(banks)
    values = {bank: bank_value(bank, banks[bank]) for bank in names}
    lines = ["`timescale 1ns/1ps", "", f"module {PROBE_TOP};", "",
             "  real from_ns;", "  real to_ns;", "  longint cycles = 0;", "  bit armed = 0;", "  bit done = 0;", ""]
    for index, bank in enumerate(names):
        lines.append(f"  logic [{values[bank][1] - 1}:0] last_{index};")
        lines.append(f"  longint loads_{index} = 0;")
    lines += ["", "  initial begin",
              '    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))',
              '      $fatal(1, "PROBE needs +power_from_ns and +power_to_ns");', "  end", "",
              "  always @(posedge trg_tb.core_clk) armed = $realtime > from_ns && $realtime <= to_ns;", "",
              "  // SAMPLE ON THE FALLING EDGE",
              "  always @(negedge trg_tb.core_clk) begin"]
    for index, bank in enumerate(names):
        value = values[bank][0]
        lines.append(f"    if (armed && {value} !== last_{index}) loads_{index}++;")
        lines.append(f"    last_{index} = {value};")
    lines += ["    if (armed) cycles++;", "    if ($realtime > to_ns && !done) begin", "      done = 1;",
              '      $display("PROBE CYCLES %0d %0d", cycles, cycles);']
    for index in range(len(names)):
        lines.append(f'      $display("PROBE LOAD {index} %0d", loads_{index});')
    lines += ["    end", "  end", "", "endmodule", ""]

    # enable duty, counted by a small module bound into each register's own module
    lines += ["module power_enable_count #(parameter int INDEX = 0) (input logic enable);",
              "  longint high = 0;", "  bit done = 0;", "  logic last = 0;", "",
              "  always @(negedge trg_tb.core_clk) begin",
              f"    if ({PROBE_TOP}.armed && last === 1'b1) high++;",
              "    last = enable;",
              f"    if ($realtime > {PROBE_TOP}.to_ns && !done) begin",
              "      done = 1;",
              '      $display("PROBE ENABLE %0d %0d %m", INDEX, high);',
              "    end", "  end", "", "endmodule", ""]
    for index, (module, _, expression) in enumerate(enables):
        lines.append(f"bind {module} power_enable_count #(.INDEX({index})) u_power_enable_{index} (.enable({expression}));")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return names


def source_files(src):
    design = os.path.join(src, "design.json")
    simrun.need_files(NAME, [design])
    with open(design) as handle:
        files = [os.path.join(src, name) for name in json.load(handle)["files"]]
    simrun.need_files(NAME, files)
    return files


def run(list_path, plusargs, log, timeout, src):
    here = os.getcwd()
    # The bench opens its cases under tests/cases, relative to where it runs.
    os.chdir(src)
    try:
        code, lines, seconds = simrun.simulate(NAME, list_path, TOP, plusargs, log, timeout)
    finally:
        os.chdir(here)
    if code != 0 or "BENCH PASS" not in lines:
        for line in lines[-15:]:
            print("  " + line)
        simrun.fail(NAME, f"the workload run did not pass (exit {code}, log {log})")
    return lines, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--src", required=True, help="folder with design.json, rtl, tb and tests")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    src = os.path.abspath(args.src)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    bench = os.path.join(src, "tb", "trg_tb.sv")
    simrun.need_files(NAME, [bench])
    models = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS + simrun.SRAM_MODELS]
    rtl = source_files(src)
    workload = ["+test=workload", "+period_ns=8.51"]

    # WINDOW FROM A PLAIN RUN
    plain_list = os.path.join(out, "plain.f")
    simrun.write_list(plain_list, rtl + models + [bench], [os.path.join(src, "tb")])
    lines, seconds = run(plain_list, workload, os.path.join(out, "plain.log"), args.timeout, src)
    window = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            window[match.group(1)] = float(match.group(2))
    if len(window) != 2:
        simrun.fail(NAME, "the workload run printed no stimulus window")
    start, end = window["stimulus_start_ns"], window["stimulus_end_ns"]
    print(f"window {start} to {end} ns from the plain run ({seconds:.1f} s)")

    # PROBE RUN
    banks = netlist_banks(args.netlist)
    probe = os.path.join(out, "load_probe.sv")
    names = write_probe(probe, banks, ENABLES)
    probe_list = os.path.join(out, "probe.f")
    simrun.write_list(probe_list, rtl + models + [bench, probe], [os.path.join(src, "tb")])
    lines, seconds = run(probe_list, workload + [f"+power_from_ns={start}", f"+power_to_ns={end}", "--top",
                                                  PROBE_TOP], os.path.join(out, "probe.log"), args.timeout, src)
    cycles = None
    loads = {}
    enables = {}
    for line in lines:
        if not line.startswith("PROBE "):
            continue
        match = PROBE_LINE.match(line.split(" trg_tb.")[0])
        if not match:
            simrun.fail(NAME, f"cannot parse probe line: {line}")
        kind, first, second = match.group(1), int(match.group(2)), int(match.group(3))
        if kind == "CYCLES":
            cycles = first
        elif kind == "LOAD":
            loads[names[first]] = second
        else:
            instance = line.split(" ", 4)[4].replace("trg_tb.dut.", "")
            enables[(first, instance.rsplit(".", 1)[0])] = second
    if cycles is None or len(loads) != len(names):
        simrun.fail(NAME, f"the probe reported {len(loads)} of {len(names)} banks and "
                    f"{'no' if cycles is None else cycles} cycles")
    if cycles == 0:
        simrun.fail(NAME, "no core_clk cycles in the window")
    print(f"probe: {len(names)} banks over {cycles} core_clk cycles ({seconds:.1f} s)")

    # LOAD TABLE
    table = os.path.join(out, "loads.tsv")
    with open(table, "w") as handle:
        handle.write(f"# window_ns {start} {end}\n# cycles {cycles}\n")
        handle.write("bank\tbits\tload_cycles\tenable\tenable_cycles\n")
        for bank in names:
            unit, register = bank.rsplit(".", 1)
            enable, high = "", ""
            for index, (_, registers, expression) in enumerate(ENABLES):
                if register in registers and (index, unit) in enables:
                    enable, high = expression, str(enables[(index, unit)])
            handle.write(f"{bank}\t{len(banks[bank])}\t{loads[bank]}\t{enable}\t{high}\n")
    print(f"wrote {table}")


if __name__ == "__main__":
    main()
