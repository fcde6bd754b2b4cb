import argparse
import collections
import csv
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "capture_ir"))

import windows  # noqa: E402


def fail(message):
    print(f"TIMED FAIL: {message}")
    sys.exit(1)


def read_path(path):
    """The pins of the first, worst path in the path file."""
    if not os.path.isfile(path):
        fail(f"missing path file {path}")
    pins = set()
    blocks = 0
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "path":
                blocks += 1
            elif blocks == 1 and "/" in words[0]:
                pins.add(tuple(words[0].rsplit("/", 1)))
    if not pins:
        fail(f"{path} lists no cell pins")
    return pins


def path_pattern(path, protocol):
    """The path-delay pattern's lines, from a file that must have the transition patterns' protocol."""
    own, blocks, order = windows.split_patterns(path)

    def settings(lines):
        return [line for line in lines if line.strip() and not line.startswith("#")]

    if settings(own) != settings(protocol):
        fail(f"the protocol of {path} differs from the transition patterns'")
    tests = [number for number in order if number != 0]
    if len(tests) != 1:
        fail(f"{path} holds {len(tests)} patterns besides the chain test, not one")
    return tests[0], blocks[tests[0]]


def path_patterns(faults_path, pins):
    """The first detecting pattern of every transition fault on a pin of the path, counted by pattern."""
    if not os.path.isfile(faults_path):
        fail(f"missing fault list {faults_path}")
    counts = collections.Counter()
    with open(faults_path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 6 or words[2] not in ("rise", "fall"):
                fail(f"{faults_path}:{number}: cannot parse line")
            if (words[0], words[1]) in pins and words[3] == "detected":
                counts[int(words[5])] += 1
    return counts


def launch_toggles(switching_path):
    if not os.path.isfile(switching_path):
        fail(f"missing switching table {switching_path}")
    with open(switching_path, newline="") as source:
        reader = csv.DictReader(source, delimiter="\t")
        if "launch_toggles" not in (reader.fieldnames or []):
            fail(f"{switching_path} has no column launch_toggles")
        return {int(row["pattern"]): int(row["launch_toggles"]) for row in reader}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--switching", required=True)
    parser.add_argument("--path", required=True, help="the worst capture paths with their pins, from sdf.tcl")
    parser.add_argument("--path-pattern", required=True, help="the path-delay pattern for a worst capture path")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_path(args.path)
    counts = path_patterns(args.faults, pins)
    toggles = launch_toggles(args.switching)
    protocol, blocks, order = windows.split_patterns(args.patterns)
    if not order or order[0] != 0:
        fail(f"the first pattern of {args.patterns} is not the chain test 0")
    number, lines = path_pattern(args.path_pattern, protocol)
    if number in blocks:
        fail(f"the path-delay pattern's number {number} is taken in {args.patterns}")

    # The patterns that first detect the most faults on the worst capture path come first. Where they are fewer than
    # the sample, the patterns with the most flops toggling at the launch edge fill it.
    ranked = sorted(counts, key=lambda pattern: (-counts[pattern], pattern))
    ranked += sorted((pattern for pattern in toggles if pattern not in counts),
                     key=lambda pattern: (-toggles[pattern], pattern))
    sample = [pattern for pattern in ranked if pattern in blocks and pattern != 0][:args.count]
    if len(sample) < args.count:
        fail(f"only {len(sample)} patterns to sample from {args.patterns}")

    # The path-delay pattern goes first, so that its mismatches come first in the replay's report.
    with open(args.out, "w") as out:
        out.writelines(protocol + blocks[0] + lines)
        for pattern in sorted(sample):
            out.writelines(blocks[pattern])
        out.write("finish\n")
    print(f"sample pattern {number}: path-delay pattern from {args.path_pattern}")
    for pattern in sorted(sample):
        reason = (f"first detects {counts[pattern]} faults on the path" if pattern in counts
                  else f"{toggles.get(pattern, 0)} launch toggles")
        print(f"sample pattern {pattern}: {reason}")
    print(f"{len(sample)} patterns, the path-delay pattern and the chain test in {args.out}")


if __name__ == "__main__":
    main()
