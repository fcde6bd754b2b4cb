"""Runs the workload test on the RTL with a checker bound into every clock gate.

Each gate must block every core edge at which its enable and its test enable are both low. The run passes when the
bench passes, every gate reports its counts, every gate was closed at least once, and no gate let an edge through.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import simrun

NAME = "clock gate check"
TOP = "trg_tb"
COUNT = re.compile(r"^GATE COUNT (\S+) closed (\d+) open (\d+) leaks (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, the package first")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the number of gate cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(os.path.dirname(here))
    bench = os.path.join(root, "tb", "trg_tb.sv")
    checker = os.path.join(here, "gate_check.sv")
    simrun.need_files(NAME, args.rtl + [bench, checker, args.netlist])
    with open(args.netlist) as handle:
        expected = len(re.findall(r"^\s*sg13g2_slgcp_1\s", handle.read(), re.M))
    if expected == 0:
        simrun.fail(NAME, f"no clock gate cells in {args.netlist}")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    models = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS + simrun.SRAM_MODELS]
    file_list = os.path.join(out, "files.f")
    simrun.write_list(file_list, args.rtl + models + [bench, checker], [os.path.join(root, "tb")])
    log = os.path.join(out, "sim.log")
    here_dir = os.getcwd()
    # The bench opens its cases under tests/cases, relative to where it runs.
    os.chdir(root)
    try:
        code, lines, seconds = simrun.simulate(NAME, file_list, TOP, [f"+test={args.test}", "+period_ns=8.51"], log,
                                               args.timeout)
    finally:
        os.chdir(here_dir)

    counts = {}
    for line in lines:
        if line.startswith("GATE COUNT"):
            match = COUNT.match(line)
            if not match:
                simrun.fail(NAME, f"cannot parse: {line}")
            counts[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
    leaks = [line for line in lines if line.startswith("GATE LEAK")]
    failures = []
    if code != 0 or "BENCH PASS" not in lines:
        failures.append(f"the {args.test} run did not pass (exit {code})")
    if len(counts) != expected:
        failures.append(f"{len(counts)} gates reported, the netlist has {expected}")
    never_closed = [name for name, (closed, _, _) in counts.items() if closed == 0]
    if never_closed:
        failures.append(f"{len(never_closed)} gates never closed, so they were not judged: {', '.join(never_closed[:5])}")
    leaky = sorted((name, value[2]) for name, value in counts.items() if value[2] > 0)
    for line in leaks[:5]:
        print(line)
    if leaky:
        failures.append(f"{len(leaky)} gates passed edges while closed, first {leaky[0][0]} with {leaky[0][1]}")
    closed = sum(value[0] for value in counts.values())
    opened = sum(value[1] for value in counts.values())
    print(f"gates {len(counts)} of {expected}, closed edges {closed}, open edges {opened}, "
          f"leaking gates {len(leaky)}")
    if failures:
        print(f"FAIL {NAME}: {'; '.join(failures)} ({seconds:.1f} s, log {log})")
        sys.exit(1)
    print(f"PASS {NAME}: {len(counts)} gates, each closed at least once, no edge passed a closed gate "
          f"({seconds:.1f} s)")


if __name__ == "__main__":
    main()
