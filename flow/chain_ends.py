import argparse
import csv
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign"}


def fail(message):
    print(f"FAIL chain ends: {message}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name).strip()


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    pins = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell in KEYWORDS:
            continue
        cells[name] = cell
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?=[,)]|$)", match.group(3), re.S):
            net = net.strip().lstrip("\\").strip()
            connections[pin] = net
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
        pins[name] = connections
    if not cells:
        fail(f"no instances in {path}")
    return cells, pins, drivers


def source_of(net, cells, pins, drivers):
    """First driver of a net that is not a buffer, delay cell or inverter, and the inverters passed on the way."""
    inversions = 0
    driver = drivers.get(net)
    for _ in range(200):
        if driver is None or not PASS_THROUGH.fullmatch(cells[driver]):
            return driver, inversions
        inversions += cells[driver].startswith("sg13g2_inv")
        driver = drivers.get(pins[driver].get("A"))
    fail(f"no end to the buffers in front of {net}")


def input_port(net, cells, pins, drivers, what):
    pad, inversions = source_of(net, cells, pins, drivers)
    if pad is None or not cells[pad].startswith("sg13g2_IOPadIn"):
        fail(f"{what} comes from {pad}, not from an input pad")
    return pins[pad]["pad"], pad, inversions


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or set(rows[0]) != {"chain", "order", "instance", "clock", "edge"}:
        fail(f"{path} has no chain table")
    for row in rows:
        chains[int(row["chain"])].append((int(row["order"]), plain(row["instance"]), row["clock"], row["edge"]))
    for chain in chains.values():
        chain.sort()
    return dict(sorted(chains.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    cells, pins, drivers = read_netlist(args.netlist)

    # SCAN-OUT MULTIPLEXERS
    # Each output pad is traced back to its driver. Where that is a multiplexer whose A1 input comes from the last
    # element of a chain, the pad is that chain's scan-out and the select is the test mode. The boundary-scan
    # multiplexer right before the pad passes the scan-out on its A0 input.
    chain_lasts = {elements[-1][1] for elements in chains.values()}
    outputs = {}
    for pad, cell in cells.items():
        if not cell.startswith("sg13g2_IOPadOut"):
            continue
        mux, out_inversions = source_of(pins[pad]["c2p"], cells, pins, drivers)
        for _ in range(2):
            if mux is None or not cells[mux].startswith("sg13g2_mux2"):
                break
            last, inversions = source_of(pins[mux]["A1"], cells, pins, drivers)
            if last in chain_lasts:
                outputs[last] = (pins[pad]["pad"], pad, mux, (out_inversions + inversions) % 2)
                break
            mux, inversions = source_of(pins[mux]["A0"], cells, pins, drivers)
            out_inversions += inversions

    rows = []
    for chain, elements in chains.items():
        first = elements[0][1]
        last = elements[-1][1]
        for name in (first, last):
            if name not in cells:
                fail(f"chain {chain}: {name} is not in {args.netlist}")
        scan_in, in_pad, in_inversions = input_port(pins[first].get("SCD"), cells, pins, drivers,
                                                    f"chain {chain} scan-in of {first}")
        scan_enable, _, _ = input_port(pins[first].get("SCE"), cells, pins, drivers, f"chain {chain} scan enable")
        if last not in outputs:
            fail(f"chain {chain}: no output pad is driven from its last element {last} through a multiplexer")
        scan_out, out_pad, mux, out_inverted = outputs[last]
        test_mode, _, _ = input_port(pins[mux]["S"], cells, pins, drivers, f"chain {chain} select of {mux}")
        flops = [element for element in elements if element[3] in ("rise", "fall")]
        latches = [element for element in elements if element[3] == "latch"]
        if len(flops) + len(latches) != len(elements):
            fail(f"chain {chain}: an element is neither a flop nor a lockup latch")
        rows.append([chain, scan_in, in_pad, in_inversions % 2, scan_out, out_pad, mux, out_inverted, len(flops),
                     sum(element[2] == "adc_clk" for element in flops),
                     sum(element[2] == "core_clk" for element in flops), len(latches), scan_enable, test_mode])
        print(f"chain {chain}: {scan_in} to {scan_out}, {len(flops)} flops and {len(latches)} lockup latches")

    with open(args.out, "w") as out:
        out.write("\t".join(["chain", "scan_in", "scan_in_pad", "scan_in_inverted", "scan_out", "scan_out_pad",
                             "scan_out_mux", "scan_out_inverted", "flops", "adc_clk_flops", "core_clk_flops",
                             "lockup_latches", "scan_enable", "test_mode"]) + "\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")


if __name__ == "__main__":
    main()
