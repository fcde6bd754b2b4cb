import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import netlist as netlist_module  # noqa: E402
from inject import instance_span  # noqa: E402

HELD = {"rise": 0, "fall": 1}

# The replay bench raises launch_window 1 ps before the launch edge and drops it 1 ns after the capture pulse, and
# only in a launch-on-capture procedure. A pin found at its held value when the window opens, or at a sample before an
# edge between the pulses, keeps it until the window closes: its transition arrives after the capture edge. The later
# sample lets a slow-to-fall clock pin, which is low when the window opens, stay high through the capture pulse.
HOLD_MODULE = """
module atpg_transition_hold #(parameter logic HELD = 1'b0) (input wire a, output wire y);
  logic active = 1'b0;
  always @(replay_tb.launch_sample or negedge replay_tb.launch_window)
    active = replay_tb.launch_window && (active || a === HELD);
  assign y = active ? HELD : a;
endmodule
"""


def fail(message):
    print(f"INJECT FAIL: {message}")
    sys.exit(1)


class Fault:
    def __init__(self, words):
        self.instance, self.pin, self.direction, self.kind = words[:4]
        self.first = None if words[5] == "-" else int(words[5])
        self.reason = words[6].strip() if len(words) > 6 else ""


def read_faults(path):
    faults = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split(maxsplit=6)
            if (len(words) < 6 or words[2] not in HELD or not words[4].isdigit()
                    or not (words[5] == "-" or words[5].isdigit())):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            faults.append(Fault(words))
    if not faults:
        fail(f"{path} lists no faults")
    return faults


def instance_cells(text):
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def inject(text, fault, output):
    """A copy of the netlist with the pin, or for an output pin its whole net, behind a hold."""
    start, end = instance_span(text, fault.instance)
    block = text[start:end + 1]
    match = re.search(r"\." + fault.pin + r"\((.*?)\)(\s*[,)])", block, re.S)
    if not match or not match.group(1).strip():
        fail(f"{fault.instance} has no connected pin {fault.pin}")
    net = match.group(1).strip()
    for name in ("atpg_slow", "atpg_hold"):
        if name in text:
            fail(f"the netlist already has a net or instance {name}")
    block = block[:match.start()] + f".{fault.pin}(atpg_slow){match.group(2)}" + block[match.end():]
    source, sink = ("atpg_slow", net) if output else (net, "atpg_slow")
    hold = (f" wire atpg_slow;\n atpg_transition_hold #(.HELD(1'b{HELD[fault.direction]})) atpg_hold "
            f"(.a({source} ), .y({sink} ));\n")
    return text[:start] + hold + block + text[end + 1:] + HOLD_MODULE


def replay(netlist, patterns, folder, count):
    command = [sys.executable, os.path.join(HERE, "replay.py"), netlist, "--patterns", patterns, "--out", folder]
    if count:
        command += ["--first", str(count)]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "replay.txt"), "w") as out:
        out.write(result.stdout + result.stderr)
    mismatches = [line[len("REPLAY MISMATCH "):] for line in result.stdout.splitlines()
                  if line.startswith("REPLAY MISMATCH ")]
    passed = result.returncode == 0 and any(line.startswith("ATPG REPLAY PASS")
                                            for line in result.stdout.splitlines())
    return passed, mismatches, result.stdout.strip().splitlines()[-1:] or ["no output"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--atpg", required=True, help="the transition generator's output folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", nargs="+", default=os.environ.get("LIB_TYP", "").split())
    parser.add_argument("--count", type=int, default=20, help="detected faults in all")
    parser.add_argument("--multi-input", type=int, default=6, help="of them on inputs of cells with two or more")
    parser.add_argument("--clock", type=int, default=4, help="of them on clock pins of flops and clock gates, half "
                        "slow to rise and half slow to fall")
    parser.add_argument("--last-pattern", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    patterns = os.path.join(args.atpg, "patterns.txt")
    for path in [args.netlist, patterns, os.path.join(args.atpg, "faults.txt")] + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not args.lib:
        fail("no Liberty files, give --lib or LIB_TYP")

    # FAULTS
    with open(args.netlist) as source:
        text = source.read()
    cells = netlist_module.read_cells(args.lib)
    faults = read_faults(os.path.join(args.atpg, "faults.txt"))
    detected = [fault for fault in faults if fault.kind == "detected" and fault.first is not None
                and fault.first <= args.last_pattern]
    chain_only = sum(fault.kind == "detected" and fault.first is None for fault in faults)
    print(f"{len(faults)} transition faults listed, {len(detected)} detected by pattern {args.last_pattern} or "
          f"earlier, {chain_only} detected with no capture pattern (left out, the hold never acts in shift)")

    cell_names = instance_cells(text)

    def cell(fault):
        name = cell_names.get(fault.instance)
        if name is None:
            fail(f"instance {fault.instance} is not in the netlist")
        if name not in cells:
            fail(f"{fault.instance} is a {name}, which the Liberty files do not have")
        return cells[name]

    def multi_input(fault):
        found = cell(fault)
        return found.kind == "comb" and len(found.inputs) >= 2 and fault.pin in found.inputs

    def clock_pin(fault):
        found = cell(fault)
        if found.kind == "ff":
            return fault.pin == netlist_module.variables(found.clocked_on)[0]
        return found.kind == "icg" and (fault.pin == found.icg_clock or fault.pin in found.outputs)

    draw = random.Random(args.seed)
    order = draw.sample(detected, len(detected))
    chosen = []
    groups = (("on inputs of multi-input cells", multi_input, args.multi_input),
              ("slow to rise on clock pins", lambda fault: fault.direction == "rise" and clock_pin(fault),
               args.clock - args.clock // 2),
              ("slow to fall on clock pins", lambda fault: fault.direction == "fall" and clock_pin(fault),
               args.clock // 2))
    for label, test, wanted in groups:
        found = [fault for fault in order if fault not in chosen and test(fault)][:wanted]
        if len(found) < wanted:
            fail(f"only {len(found)} detected faults {label}")
        chosen += found
    chosen += [fault for fault in order if fault not in chosen][:args.count - len(chosen)]
    if len(chosen) < args.count:
        fail(f"only {len(chosen)} detected faults to draw from")
    undetected = [fault for fault in faults if fault.kind == "not_detected" and "not graded" not in fault.reason]
    if not undetected:
        fail("no graded fault is counted not detected")
    quiet = draw.choice(undetected)

    # REPLAYS
    os.makedirs(args.out, exist_ok=True)
    seen = 0
    for number, fault in enumerate(chosen + [quiet]):
        folder = os.path.join(args.out, f"fault_{number}")
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "netlist.v")
        with open(netlist, "w") as out:
            out.write(inject(text, fault, fault.pin in cell(fault).outputs))
        name = f"{fault.instance} {fault.pin} slow-to-{fault.direction} ({cell(fault).name}"
        name += ", multi-input" if multi_input(fault) else ", clock pin" if clock_pin(fault) else ""
        if fault is quiet:
            passed, mismatches, last = replay(netlist, patterns, folder, 0)
            good = passed and not mismatches
            print(f"INJECT {name}, not detected: {fault.reason}): "
                  + ("no mismatch in all patterns" if good else f"SEEN or failed, {last[0]}"))
        else:
            passed, mismatches, last = replay(netlist, patterns, folder, fault.first + 1)
            shift = [line for line in mismatches if line.startswith("pattern 0 ")]
            good = not passed and bool(mismatches) and not shift
            if shift:
                verdict = f"ACTS IN SHIFT, {shift[0]}"
            elif good:
                verdict = f"seen, {mismatches[0]}"
            else:
                verdict = f"NOT SEEN, {last[0]}"
            print(f"INJECT {name}), first detected by pattern {fault.first}: {verdict}")
        seen += good
    total = len(chosen) + 1
    if seen == total:
        print(f"INJECT PASS: {len(chosen)} of {len(chosen)} detected faults seen by the replay, the fault counted not "
              "detected unseen in every pattern")
        return
    print(f"INJECT FAIL: {seen} of {total} faults as the generator counts them")
    sys.exit(1)


if __name__ == "__main__":
    main()
