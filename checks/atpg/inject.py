import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def instance_span(text, name):
    token = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    match = re.search(r"^\s*\w+\s+" + re.escape(token) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"instance {name} not in the netlist")
    return match.start(), text.index(";", match.start())


def read_detected(path, last_pattern):
    """Capture-detected faults with their first pattern, and chain-test faults, which pattern 0 must show."""
    capture = []
    chain = []
    with open(path) as source:
        for line in source:
            if line.startswith("#"):
                continue
            words = line.split(maxsplit=6)
            if words[3] != "detected":
                continue
            if words[5] != "-" and int(words[5]) <= last_pattern:
                capture.append((words[0], words[1], int(words[2]), int(words[5])))
            elif words[5] == "-" and "chain test" in words[6]:
                chain.append((words[0], words[1], int(words[2]), 0))
    return capture, chain


def inject(text, instance, pin, value, output):
    """A copy of the netlist with the pin tied. An output pin is cut from its net, which a constant then drives."""
    start, end = instance_span(text, instance)
    block = text[start:end + 1]
    match = re.search(r"\." + pin + r"\((.*?)\)(\s*[,)])", block, re.S)
    if not match:
        sys.exit(f"{instance} has no pin {pin}")
    net = match.group(1).strip()
    if output:
        replacement = f".{pin}(atpg_cut_{pin}){match.group(2)}"
    else:
        replacement = f".{pin}(1'b{value}){match.group(2)}"
    block = block[:match.start()] + replacement + block[match.end():]
    text = text[:start] + block + text[end + 1:]
    if output:
        position = text.rindex("endmodule")
        text = text[:position] + f" assign {net} = 1'b{value};\n" + text[position:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--atpg", required=True, help="the generator's output folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--chain-count", type=int, default=8, help="faults that only the chain test detects")
    parser.add_argument("--last-pattern", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    capture, chain = read_detected(os.path.join(args.atpg, "faults.txt"), args.last_pattern)
    draw = random.Random(args.seed)
    chosen = draw.sample(capture, min(args.count, len(capture))) + draw.sample(chain, min(args.chain_count, len(chain)))
    os.makedirs(args.out, exist_ok=True)
    seen = 0
    for number, (instance, pin, value, pattern) in enumerate(chosen):
        output = pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
        folder = os.path.join(args.out, f"fault_{number}")
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "netlist.v")
        with open(netlist, "w") as out:
            out.write(inject(text, instance, pin, value, output))
        result = subprocess.run([sys.executable, os.path.join(HERE, "replay.py"), netlist, "--patterns",
                                 os.path.join(args.atpg, "patterns.txt"), "--first", str(pattern + 1), "--out",
                                 folder], capture_output=True, text=True)
        mismatches = [line for line in result.stdout.splitlines() if line.startswith("REPLAY MISMATCH")]
        caught = result.returncode != 0 and bool(mismatches)
        seen += caught
        print(f"INJECT {instance} {pin} stuck-at {value}, first detected by pattern {pattern}: "
              f"{'seen, ' + mismatches[0][len('REPLAY MISMATCH '):] if caught else 'NOT SEEN'}")
    if seen == len(chosen) and chosen:
        print(f"INJECT PASS: {seen} of {len(chosen)} faults seen by the replay")
        return
    print(f"INJECT FAIL: {seen} of {len(chosen)} faults seen by the replay")
    sys.exit(1)


if __name__ == "__main__":
    main()
