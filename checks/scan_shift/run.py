import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import simrun

NAME = "scan shift"
HERE = os.path.dirname(os.path.abspath(__file__))


def netlist_name(def_name):
    return re.sub(r"\\(.)", r"\1", def_name)


def read_chains(path):
    chains = {}
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or set(rows[0]) != {"chain", "order", "instance", "clock", "edge"}:
        simrun.fail(NAME, f"{path} has no chain table")
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append((int(row["order"]), row["instance"], row["clock"], row["edge"]))
    for chain in chains.values():
        chain.sort()
        if [entry[0] for entry in chain] != list(range(len(chain))):
            simrun.fail(NAME, f"{path}: orders of a chain are not 0..n-1")
    return [chains[index] for index in sorted(chains)]


# CAPTURE TIMES
# Times count half periods from the rising edge in whose high phase the bit is driven. A rising-edge flop takes the
# bit at the next even count, a falling-edge flop at the next odd one. The lockup latch is open in the low phase and
# adds no count.
def capture_counts(chain):
    counts = []
    time = 0
    for _, instance, _, edge in chain:
        if edge == "latch":
            counts.append(None)
            continue
        if edge not in ("rise", "fall"):
            simrun.fail(NAME, f"unknown edge {edge} of {instance}")
        time += 1
        if (time % 2 == 0) != (edge == "rise"):
            time += 1
        counts.append(time)
    return counts


def check_lockups(chains):
    """A change of clock between two flops of a chain needs a lockup latch between them."""
    for index, chain in enumerate(chains):
        clock = None
        latched = False
        for _, instance, flop_clock, edge in chain:
            if edge == "latch":
                latched = True
                continue
            if clock is not None and flop_clock != clock and not latched:
                simrun.fail(NAME, f"chain {index}: {instance} follows a {clock} flop without a lockup latch")
            clock = flop_clock
            latched = False


# STRUCTURE
# Each element's scan input must be driven by the element before it, through buffers, delay cells and pairs of
# inverters at most. Placement repair splits long scan nets with both.
SCAN_IN_PADS = ["pmt1_high_0", "pmt2_high_0", "pmt3_high_0", "pmt1_low_0"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    drivers = {}
    inputs = {}
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[name] = cell
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?=[,)]|$)", match.group(3), re.S):
            net = net.strip().lstrip("\\").strip()
            pins[pin] = net
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
        inputs[name] = pins
    return cells, drivers, inputs


def source_of(net, cells, drivers, inputs):
    """Returns the first driver that is not a buffer or inverter, and the count of inverters passed."""
    inversions = 0
    driver = drivers.get(net)
    while driver is not None and PASS_THROUGH.fullmatch(cells[driver]) and inversions < 100:
        inversions += cells[driver].startswith("sg13g2_inv")
        driver = drivers.get(inputs[driver].get("A"))
    return driver, inversions


def trace_chains(netlist, chains):
    cells, drivers, inputs = read_netlist(netlist)
    errors = []
    for index, chain in enumerate(chains):
        pads = [name for name in cells if re.fullmatch(rf"u_pad_\w_{SCAN_IN_PADS[index]}", name)]
        previous = pads[0] if len(pads) == 1 else f"the pad of {SCAN_IN_PADS[index]}"
        for order, instance, _, edge in chain:
            name = netlist_name(instance)
            pin = "D" if edge == "latch" else "SCD"
            if name not in inputs:
                errors.append(f"chain {index} element {order}: {name} is not in the netlist")
                previous = name
                continue
            found, inversions = source_of(inputs[name].get(pin), cells, drivers, inputs)
            if found != previous or inversions % 2:
                errors.append(f"chain {index} element {order}: {name}/{pin} comes from {found} through {inversions} "
                              f"inverters, expected {previous}")
            previous = name
        mux = f"u_scan_mux_{index}"
        found, inversions = source_of(inputs.get(mux, {}).get("A1"), cells, drivers, inputs)
        if found != previous or inversions % 2:
            errors.append(f"chain {index}: {mux}/A1 comes from {found} through {inversions} inverters, expected {previous}")
    return errors


def write_header(path, chains):
    lengths = []
    latencies = []
    checks = []
    for index, chain in enumerate(chains):
        counts = capture_counts(chain)
        flops = [count for count in counts if count is not None]
        lengths.append(len(flops))
        latencies.append(1 + flops[-1] // 2)
        # At the check the clock is low, so each lockup latch is open and shows the bit of the flop before it.
        previous = None
        for (order, instance, _, edge), count in zip(chain, counts):
            count = previous if count is None else count
            name = netlist_name(instance)
            checks.append(f"    check_flop({index}, {order}, sample - {1 + count // 2}, dut.\\{name} .Q);")
            previous = count
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int LATENCY [CHAINS] = '{{{', '.join(map(str, latencies))}}};\n\n")
        out.write("task automatic check_contents(int sample);\n")
        out.write("\n".join(checks) + "\n")
        out.write("endtask\n")
    return lengths, latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--vcd", help="dump the netlist's activity to this file and stop after the window")
    parser.add_argument("--vcd-from", type=int, default=0, help="first shift cycle of the dump")
    parser.add_argument("--vcd-cycles", type=int, default=200)
    args = parser.parse_args()

    simrun.need_files(NAME, [args.netlist, args.chains])
    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    if len(chains) != 4:
        simrun.fail(NAME, f"{len(chains)} chains in {args.chains}, the testbench has four")
    check_lockups(chains)
    lengths, latencies = write_header(os.path.join(args.out, "chains.svh"), chains)
    latches = [sum(entry[3] == "latch" for entry in chain) for chain in chains]
    print(f"chains: lengths {lengths}, lockup latches {latches}, latencies {latencies} cycles")

    errors = trace_chains(args.netlist, chains)
    for error in errors[:20]:
        print(f"SCAN TRACE {error}")
    print(f"chains traced in the netlist: {len(errors)} wrong connections")

    files = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS + simrun.SRAM_MODELS]
    files += [args.netlist, os.path.join(HERE, "scan_tb.sv")]
    file_list = os.path.join(args.out, "files.f")
    simrun.write_list(file_list, files, [args.out])
    log = os.path.join(args.out, "sim.log")
    plusargs = [f"+seed={args.seed}"]
    tag = "SCAN"
    if args.vcd:
        plusargs += [f"+vcd={os.path.abspath(args.vcd)}", f"+vcd_from={args.vcd_from}", f"+vcd_cycles={args.vcd_cycles}"]
        tag = "VCD"
    code, lines, seconds = simrun.simulate(NAME, file_list, "scan_tb", plusargs, log, args.timeout)
    wrong = f"{len(errors)} wrong connections in the chains" if errors else None
    if args.vcd and not os.path.isfile(args.vcd):
        wrong = f"no dump in {args.vcd}"
    sys.exit(simrun.verdict(NAME, code, lines, seconds, log, tag, wrong))


if __name__ == "__main__":
    main()
