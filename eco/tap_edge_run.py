"""Runs the TAP edge bench (tb/trg_tap_edge_tb.sv of the ECO's copy) on an RTL file list or a flattened netlist.

The bench checks that u_core.u_tap's instruction and MBIST request change only on a falling TCK edge, in Update-IR or
Test-Logic-Reset and in Update-DR. The run passes when the bench's one last line is EDGE PASS; on the 1.1 design make
expects a failure and greps the bench's EDGE FAIL line, so that a crash does not count.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
import simrun

NAME = "TAP edge check"
TOP = "trg_tap_edge_tb"

# Registers the netlist path set of the bench names, with the net it expects on each flop's Q.
NETLIST_FLOPS = {
    "instruction[1]": r"\u_core.u_tap.instruction[1]",
    "instruction[2]": r"\u_core.u_tap.instruction[2]",
    "instruction[3]": r"\u_core.u_tap.instruction[3]",
    "mbist_request": r"\u_core.u_tap.mbist_request",
}
INSTRUCTION0_DEFAULT = "_00079_"


def flop_outputs(name, netlist):
    """Maps each u_core.u_tap register of interest to (instance, cell, Q net) found in the netlist."""
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    pattern = re.compile(r"(sg13g2_\w+)\s+\\(u_core\.u_tap\.(instruction\[\d\]|mbist_request)\$\S*)\s*\((.*?)\);",
                         re.S)
    for match in pattern.finditer(text):
        cell, instance, register, pins = match.groups()
        q = re.search(r"\.Q\(\s*(\\\S+|\w+)\s*\)", pins)
        if register in found:
            simrun.fail(name, f"two flops of u_core.u_tap.{register} in {netlist}")
        found[register] = (instance, cell, q.group(1) if q else None)
    return found


def netlist_defines(name, netlist):
    """Checks the netlist against the bench's path set and gives the defines of the instruction[0] net."""
    flops = flop_outputs(name, netlist)
    for register, net in NETLIST_FLOPS.items():
        if register not in flops:
            simrun.fail(name, f"no flop of u_core.u_tap.{register} in {netlist}")
        instance, cell, q = flops[register]
        if q != net:
            simrun.fail(name, f"{instance} ({cell}) drives {q}, the bench's netlist paths expect {net}")
    if "instruction[0]" not in flops:
        simrun.fail(name, f"no flop of u_core.u_tap.instruction[0] in {netlist}")
    instance, cell, q = flops["instruction[0]"]
    # The register resets to 1; a flop that resets to 0 holds it inverted. The bench's value checks catch a wrong
    # polarity either way (IDCODE after trst_n).
    if q == r"\u_core.u_tap.instruction[0]":
        simrun.fail(name, f"{instance} drives the true instruction[0]; give the bench's netlist paths that net")
    if not q or not re.fullmatch(r"\w+", q) or not cell.startswith("sg13g2_dfrbp"):
        simrun.fail(name, f"{instance} ({cell}) drives {q}, which the bench cannot take as the inverse of "
                    "instruction[0]")
    print(f"netlist: instruction[0] is held inverted on {q} by {instance} ({cell})")
    return [] if q == INSTRUCTION0_DEFAULT else [f"EDGE_INSTRUCTION0=~dut.{q}"]


def write_list(path, defines, files):
    with open(path, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for define in defines:
            out.write(f"+define+{define}\n")
        for file in files:
            out.write(os.path.abspath(file) + "\n")


def main():
    parser = argparse.ArgumentParser()
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("--rtl", nargs="+", help="RTL files, the package first")
    view.add_argument("--netlist", help="flattened gate netlist")
    parser.add_argument("--bench", required=True, help="trg_tap_edge_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    sources = args.rtl or [args.netlist]
    simrun.need_files(NAME, sources + [args.bench])
    os.makedirs(args.out, exist_ok=True)
    files = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS + simrun.SRAM_MODELS]
    if args.netlist:
        defines = ["EDGE_NETLIST"] + netlist_defines(NAME, args.netlist)
        label = f"{NAME} on netlist {args.netlist}"
    else:
        defines = []
        label = f"{NAME} on RTL {os.path.dirname(args.rtl[0]) or '.'}"
    file_list = os.path.join(args.out, "files.f")
    write_list(file_list, defines, files + sources + [args.bench])
    log = os.path.join(args.out, "sim.log")
    code, lines, seconds = simrun.simulate(NAME, file_list, TOP, [], log, args.timeout)

    # The bench's verdict must be its one last line; the simulator's own closing lines begin with "- ".
    verdicts = [line for line in lines if line.startswith("EDGE PASS") or line.startswith("EDGE FAIL")]
    last = [line for line in lines if line.strip() and not line.startswith("- ")]
    other = None
    if len(verdicts) != 1 or not last or last[-1] != verdicts[0]:
        other = "the bench's verdict is not its one last line"
        for line in lines[-15:]:
            print("  " + line)
    violations = [line for line in lines if line.startswith("edge violation") or line.startswith("edge value error")]
    for line in violations[:5]:
        print(line)
    if len(violations) > 5:
        print(f"... {len(violations) - 5} more in {log}")
    for line in lines:
        if line.startswith("edge counts"):
            print(line)
    sys.exit(simrun.verdict(label, code, lines, seconds, log, "EDGE", other))


if __name__ == "__main__":
    main()
