import re

# SHIFT TIMING
# Every chain is shifted by one label simulation of its elements. In each 40 ns cycle the scan-in bit is applied,
# the scan-outs are strobed, the rising edge moves the rising-edge flops, the falling edge the falling-edge flops, and
# in the low phase each lockup latch follows the flop before it. Flops of one edge move together, from the values
# before the edge.


class ChainTiming:
    def __init__(self, edges):
        self.edges = edges

    def run(self, cycles, start):
        """Returns the labels strobed in each cycle and the labels held at the end. start holds the labels of the
        elements before the first cycle, and cycle c shifts in the label ("in", c)."""
        state = list(start)
        strobes = []
        for cycle in range(cycles):
            strobes.append(self.last(state))
            incoming = ("in", cycle)
            for edge in ("rise", "fall", "latch"):
                before = list(state)
                for index, kind in enumerate(self.edges):
                    if kind == edge:
                        state[index] = before[index - 1] if index else incoming
        return strobes, state

    def last(self, state):
        return state[len(self.edges) - 1]


def captured(edges):
    """Labels after a capture. A lockup latch is open while the clocks are low, so it shows the flop before it."""
    labels = []
    for index, kind in enumerate(edges):
        labels.append(labels[index - 1] if kind == "latch" and index else ("cap", index))
    return labels


def shift_cycles(timings):
    """The fewest cycles that load every flop from the scan-in and strobe every captured flop, in all chains."""
    cycles = max(sum(kind != "latch" for kind in timing.edges) for timing in timings)
    while cycles < 4 * max(len(timing.edges) for timing in timings) + 8:
        good = True
        for timing in timings:
            strobes, state = timing.run(cycles, captured(timing.edges))
            flops = [index for index, kind in enumerate(timing.edges) if kind != "latch"]
            if any(state[index][0] != "in" for index in flops):
                good = False
            seen = {label[1] for label in strobes if label[0] == "cap"}
            if any(index not in seen for index in flops):
                good = False
        if good:
            return cycles
        cycles += 1
    raise ValueError("the chains never fill")


class ChainMap:
    """For one chain and a fixed number of cycles: the cycle whose scan-in bit each flop ends with, and the flop whose
    captured value each strobe shows (None where the strobe shows no flop of this pattern)."""

    def __init__(self, edges, cycles):
        timing = ChainTiming(edges)
        strobes, state = timing.run(cycles, captured(edges))
        self.flops = [index for index, kind in enumerate(edges) if kind != "latch"]
        self.load_cycle = {index: state[index][1] for index in self.flops}
        self.strobe_flop = [label[1] if label[0] == "cap" and edges[label[1]] != "latch" else None
                            for label in strobes]
        self.cycles = cycles

    def load_bits(self, values):
        """values maps a flop's position in the chain to 0 or 1. Cycles that load no flop get 0."""
        bits = ["0"] * self.cycles
        for index, cycle in self.load_cycle.items():
            bits[cycle] = "01X"[values[index]] if values[index] in (0, 1) else "0"
        return "".join(bits)

    def unload_bits(self, values):
        """values maps a flop's position to 0, 1 or 2 (X). Strobes that show no flop are X."""
        return "".join("X" if index is None else "01X"[values[index]] for index in self.strobe_flop)


# PATTERN FILE
def write_patterns(path, header_lines, protocol, patterns):
    with open(path, "w") as out:
        for line in header_lines:
            out.write(f"# {line}\n" if line else "#\n")
        for key, value in protocol:
            out.write(f"{key} {value}\n")
        for pattern in patterns:
            out.write(f"pattern {pattern['index']} {pattern['procedure']}\n")
            if pattern["inputs"]:
                out.write(f"  inputs {pattern['inputs']}\n")
            for chain, bits in enumerate(pattern["load"]):
                out.write(f"  load {chain} {bits}\n")
            for chain, bits in enumerate(pattern["unload"]):
                out.write(f"  unload {chain} {bits}\n")
            out.write("end\n")
        out.write("finish\n")


class PatternFile:
    def __init__(self):
        self.protocol = {}
        self.patterns = []


def read_patterns(path):
    result = PatternFile()
    current = None
    finished = False
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            where = f"{path}:{number}"
            if finished:
                raise ValueError(f"{where}: text after finish")
            if current is None:
                if words[0] == "pattern":
                    if len(words) != 3:
                        raise ValueError(f"{where}: pattern needs a number and a procedure")
                    current = {"index": int(words[1]), "procedure": words[2], "inputs": "", "load": {},
                               "unload": {}}
                elif words[0] == "finish":
                    finished = True
                else:
                    result.protocol[words[0]] = words[1:]
                continue
            if words[0] == "inputs" and len(words) == 2:
                current["inputs"] = words[1]
            elif words[0] in ("load", "unload") and len(words) == 3:
                if not re.fullmatch(r"[01X]+", words[2]):
                    raise ValueError(f"{where}: bits must be 0, 1 or X")
                current[words[0]][int(words[1])] = words[2]
            elif words[0] == "end" and len(words) == 1:
                result.patterns.append(current)
                current = None
            else:
                raise ValueError(f"{where}: cannot read {line.strip()!r}")
    if not finished or current is not None:
        raise ValueError(f"{path}: the file does not end with finish")
    return result
