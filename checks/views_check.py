import argparse
import csv
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCKED = ("rising_edge", "falling_edge")
BOUNDARY_CELLS = 47
NO_BOUNDARY_CELL = {"tck", "tms", "tdi", "trst_n", "tdo", "test_mode", "scan_enable"}


def clock_to_output(lib_path):
    """Least and largest clock-to-output delay of every output pin and clock in a timing view."""
    text = lib_path.read_text()
    delays = {}
    for pin_match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = block_after(text, pin_match.end())
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for timing_match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing = block_after(body, timing_match.end())
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            clock = re.search(r'related_pin\s*:\s*"?([^";\s]+)', timing)
            if not kind or kind.group(1) not in CLOCKED or not clock:
                continue
            values = [float(value) for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{", timing)
                      for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values_of(block_after(timing, table.end())))]
            if not values:
                continue
            key = (pin_match.group(1), clock.group(1))
            least, largest = delays.get(key, (min(values), max(values)))
            delays[key] = (min(least, min(values)), max(largest, max(values)))
    return delays


def block_after(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError("unbalanced braces")


def values_of(table):
    match = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    return match.group(1) if match else ""


# SPEF
def spef_header(path):
    """Units of a SPEF and a hash of everything but its date and capacitance unit."""
    units = {}
    digest = hashlib.sha256()
    nets = 0
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith((b"*C_UNIT", b"*R_UNIT")):
                units[line[:7].decode()] = line[8:].decode().strip()
                continue
            if line.startswith(b"*DATE"):
                continue
            nets += line.startswith(b"*D_NET")
            digest.update(line)
    return units, digest.hexdigest(), nets


def check_spef(spefs, scales, failures):
    extractions = {}
    for corner, path in spefs.items():
        if not path.is_file():
            failures.append(f"SPEF: {corner} missing: {path}")
            continue
        units, digest, nets = spef_header(path)
        extractions[corner] = digest
        expected = f"{scales[corner]} PF"
        line = f"{corner} SPEF {path.name}: C_UNIT {units.get('*C_UNIT')}, R_UNIT {units.get('*R_UNIT')}, {nets} nets"
        if units.get("*C_UNIT") != expected:
            failures.append(f"SPEF capacitance unit: {line}, expected {expected}")
        elif units.get("*R_UNIT") != "1 OHM":
            failures.append(f"SPEF resistance unit: {line}, expected 1 OHM")
        elif nets == 0:
            failures.append(f"SPEF without nets: {line}")
        else:
            print(f"ok       {line}")
    if len(set(extractions.values())) > 1:
        failures.append("SPEF: the corners come from different extractions: " +
                        ", ".join(f"{corner} {digest[:12]}" for corner, digest in extractions.items()))


# PIN LIST
def netlist_ports(path):
    """Ports of the top module, with buses expanded, and the port of each pad instance."""
    text = path.read_text()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(3), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    pads = {}
    for cell, name, body in re.findall(r"^\s*(sg13g2_IOPad\w+)\s+(\S+)\s*\((.*?)\);", module.group(3), re.M | re.S):
        bonded = re.search(r"\.pad\(\s*(\S+?)\s*\)", body)
        pads[name] = (cell, bonded.group(1) if bonded else None)
    return ports, pads


def read_table(path):
    with open(path) as table:
        return list(csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"))


def check_pins(path, netlist, pad_count, supplies, failures):
    rows = read_table(path)
    ports, pads = netlist_ports(netlist)
    columns = {"side", "order", "pad", "cell", "net", "direction", "x", "y", "boundary"}
    if not rows or set(rows[0]) != columns:
        failures.append(f"pin list: {path} has no columns {sorted(columns)}")
        return {}
    if len(rows) != pad_count:
        failures.append(f"pin list: {len(rows)} pads, expected {pad_count}")
    if len(pads) != pad_count:
        failures.append(f"pin list: the netlist has {len(pads)} pad cells, expected {pad_count}")

    listed = Counter(row["pad"] for row in rows)
    for pad in sorted(set(pads) - set(listed)):
        failures.append(f"pin list: pad {pad} of the netlist is missing")
    for pad, count in sorted(listed.items()):
        if pad not in pads:
            failures.append(f"pin list: pad {pad} is not in the netlist")
        elif count > 1:
            failures.append(f"pin list: pad {pad} is listed {count} times")

    nets = Counter(row["net"] for row in rows)
    for port, direction in sorted(ports.items()):
        if nets[port] != 1:
            failures.append(f"pin list: port {port} is listed {nets[port]} times")

    cells = sorted(int(row["boundary"]) for row in rows if row["boundary"].isdigit())
    if cells != list(range(BOUNDARY_CELLS)):
        failures.append(f"pin list: boundary cells {len(cells)} of {BOUNDARY_CELLS}, or not numbered 0 to "
                        f"{BOUNDARY_CELLS - 1} once each")
    for row in rows:
        if row["boundary"] != "none" and not row["boundary"].isdigit():
            failures.append(f"pin list: {row['net']} has boundary cell {row['boundary']}")
        elif row["boundary"] != "none" and (row["net"] in supplies or row["net"] in NO_BOUNDARY_CELL):
            failures.append(f"pin list: {row['net']} has boundary cell {row['boundary']}, which it must not have")

    sides = defaultdict(list)
    for row in rows:
        sides[row["side"]].append(row)
        net, pad, cell = row["net"], row["pad"], row["cell"]
        if net in ports:
            expected = {"input": "input", "output": "output", "inout": "inout"}[ports[net]]
            if row["direction"] != expected:
                failures.append(f"pin list: {net} is {row['direction']}, the netlist has {expected}")
            if pad in pads and pads[pad][1] != net:
                failures.append(f"pin list: {net} is bonded at {pad}, whose pad pin in the netlist is {pads[pad][1]}")
        elif net in supplies:
            if row["direction"] not in ("power", "ground") or not cell.lower().endswith("pad" + net.lower()):
                failures.append(f"pin list: supply {net} on {pad}, a {cell} marked {row['direction']}")
        else:
            failures.append(f"pin list: net {net} on {pad} is neither a port nor a supply")
        if pad in pads and pads[pad][0] != cell:
            failures.append(f"pin list: {pad} is a {cell} in the list and a {pads[pad][0]} in the netlist")

    for side in ("west", "north", "east", "south"):
        on_side = sides.get(side, [])
        orders = [int(row["order"]) for row in on_side]
        if sorted(orders) != list(range(1, len(on_side) + 1)):
            failures.append(f"pin list: the {side} side's orders are not 1 to {len(on_side)}")
        along = "y" if side in ("west", "east") else "x"
        ranked = [float(row[along]) for row in sorted(on_side, key=lambda row: int(row["order"]))]
        if ranked != sorted(ranked):
            failures.append(f"pin list: the {side} side's order does not follow {along}")
        for supply in supplies:
            if not any(row["net"] == supply for row in on_side):
                failures.append(f"pin list: no {supply} pad on the {side} side")
        print(f"ok       pin list {side}: {len(on_side)} pads, " + ", ".join(
            f"{supply} {sum(row['net'] == supply for row in on_side)}" for supply in supplies))
    if set(sides) - {"west", "north", "east", "south"}:
        failures.append(f"pin list: unknown sides {sorted(set(sides) - {'west', 'north', 'east', 'south'})}")
    return {row["net"]: row["direction"] for row in rows}


# CHAIN ENDS
def check_chain_ends(path, chains_path, directions, failures):
    ends = read_table(path)
    elements = Counter()
    for row in read_table(chains_path):
        elements[row["chain"]] += 1
    if sorted(row["chain"] for row in ends) != sorted(elements):
        failures.append(f"chain ends: chains {[row['chain'] for row in ends]}, chain map {sorted(elements)}")
        return
    for key in ("scan_in", "scan_out"):
        repeated = [port for port, count in Counter(row[key] for row in ends).items() if count > 1]
        if repeated:
            failures.append(f"chain ends: {key} {repeated} serves several chains")
    flops = []
    for row in ends:
        length = int(row["flops"]) + int(row["lockup_latches"])
        if length != elements[row["chain"]]:
            failures.append(f"chain ends: chain {row['chain']} has {length} elements, "
                            f"the chain map {elements[row['chain']]}")
        if int(row["adc_clk_flops"]) + int(row["core_clk_flops"]) != int(row["flops"]):
            failures.append(f"chain ends: chain {row['chain']} clock counts do not add up to its flops")
        for key, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_enable", "input"),
                               ("test_mode", "input")):
            if directions.get(row[key]) != direction:
                failures.append(f"chain ends: chain {row['chain']} {key} {row[key]} is not an {direction} pad")
        flops.append(int(row["flops"]))
        print(f"ok       chain {row['chain']}: {row['scan_in']} to {row['scan_out']}, {row['flops']} flops, "
              f"{row['lockup_latches']} lockup latches")
    if flops and max(flops) > 1.02 * min(flops):
        failures.append(f"chain ends: lengths {flops} differ by more than 2%")


# MEMORY TEST
# Each TAP state's successor with tms 0 and with tms 1.
TAP_NEXT = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}
TRST_SYNC_EDGES = 2


def released_compares(vectors):
    """The TCK rows that compare TDO although the TAP, walked from TMS and trst_n, was in neither Shift-IR nor
    Shift-DR at the falling edge before, and a fault of the file or None. tdo is released in those states, and a
    tester would read only the board's pull-up."""
    state = "Test-Logic-Reset"
    held = TRST_SYNC_EDGES
    found = []
    for row in vectors:
        if row["tdo"] != "X" and state not in ("Shift-IR", "Shift-DR"):
            found.append((row["tck"], state))
        # The synchronizer holds the TAP in Test-Logic-Reset for two rising edges after trst_n rises.
        if row["trst_n"] == "0":
            state, held = "Test-Logic-Reset", TRST_SYNC_EDGES
        elif held:
            held -= 1
        elif row["tms"] in ("0", "1"):
            state = TAP_NEXT[state][int(row["tms"])]
        else:
            return found, f"TMS {row['tms']!r} at TCK {row['tck']} is neither 0 nor 1"
    return found, None


def check_memory_test(operations_path, vectors_path, failures):
    text = operations_path.read_text()
    operations = read_table(operations_path)
    vectors = read_table(vectors_path)
    done = re.search(r"done seen (\d+) to (\d+) core cycles", text)
    replay = re.search(r"read-back captured (\d+) core cycles", text)
    if not done or not replay:
        failures.append(f"memory test: no polling or replay figures in {operations_path}")
        return
    if int(replay.group(1)) < int(done.group(2)):
        failures.append(f"memory test: read-back after {replay.group(1)} core cycles, before the polling run's done "
                        f"at {done.group(2)}")
    if [int(row["tck"]) for row in vectors] != list(range(len(vectors))):
        failures.append("memory test: vector file does not count TCK from 0")
        return
    expected_tck = sum(int(row["tck"]) for row in operations)
    if expected_tck != len(vectors):
        failures.append(f"memory test: operations take {expected_tck} TCK, the vector file has {len(vectors)}")
    released, unreadable = released_compares(vectors)
    if unreadable:
        failures.append(f"memory test: {unreadable}")
    if released:
        failures.append(f"memory test: TDO compared at TCK {released[0][0]} in {released[0][1]}, where tdo is "
                        f"released ({len(released)} such vectors)")
    read_backs = [row for row in operations if row["tdo"] != "-"]
    if [row["operation"] for row in read_backs] != ["ir", "dr"]:
        failures.append(f"memory test: compared operations {[row['operation'] for row in read_backs]}, "
                        "expected the IR capture and one status read-back")
        return
    instruction, status = (int(row["tdo"], 16) for row in read_backs)
    if instruction != 0b0001:
        failures.append(f"memory test: IR capture {instruction:04b}, expected 0001")
    fields = {"request": status & 1, "busy": status >> 1 & 1, "done": status >> 2 & 1, "pass": status >> 3 & 1,
              "fail flags": status >> 4 & 0x1FF, "first SRAM": status >> 13 & 0xF, "first address": status >> 17}
    wanted = {"request": 1, "busy": 0, "done": 1, "pass": 1, "fail flags": 0, "first SRAM": 0, "first address": 0}
    if fields != wanted:
        failures.append(f"memory test: read-back 0x{status:07x} is not a pass: {fields}")
    for row in read_backs:
        value = int(row["tdo"], 16)
        bits = int(row["bits"])
        compared = [vector for vector in vectors[int(row["first_tck"]):int(row["first_tck"]) + int(row["tck"])]
                    if vector["tdo"] != "X"]
        shifted = sum(int(vector["tdo"]) << index for index, vector in enumerate(compared))
        if len(compared) != bits or shifted != value:
            failures.append(f"memory test: vectors of the {row['operation']} at TCK {row['first_tck']} compare "
                            f"{len(compared)} TDO bits giving 0x{shifted:x}, the operation expects {bits} bits "
                            f"0x{value:x}")
    if not any(failure.startswith("memory test") for failure in failures):
        print(f"ok       memory test: {len(vectors)} TCK, TDO compared only in Shift-IR and Shift-DR, read-back "
              f"0x{status:07x} after {replay.group(1)} core cycles, done seen {done.group(1)} to {done.group(2)} in "
              f"the polling run")


def check_spare_map(map_path, netlist_path, failures):
    """Every spare instance of the netlist in the map with its cell, and every cluster with the same cells."""
    earlier = len(failures)
    netlist = {}
    for cell, name in re.findall(r"^\s*(sg13g2_\w+)\s+(spare_c\d+_\w+)\s*\(", netlist_path.read_text(), re.M):
        netlist[name] = cell
    rows = read_table(map_path)
    mapped = {row["instance"]: row for row in rows}
    if not netlist:
        failures.append(f"spare map: no spare instance in {netlist_path}")
    for name in sorted(set(netlist) - set(mapped)):
        failures.append(f"spare map: {name} of the netlist is missing")
    for name in sorted(set(mapped) - set(netlist)):
        failures.append(f"spare map: {name} is not in the netlist")
    clusters = defaultdict(list)
    for name, row in mapped.items():
        if name in netlist and row["cell"] != netlist[name]:
            failures.append(f"spare map: {name} is {row['cell']}, the netlist has {netlist[name]}")
        if not row["ties"] and not row.get("use", "free").startswith("used "):
            failures.append(f"spare map: {name} has no tie net and no use")
        try:
            float(row["x"]), float(row["y"])
        except ValueError:
            failures.append(f"spare map: {name} has no place")
        clusters[row["cluster"]].append(row["cell"])
    kinds = Counter(tuple(sorted(cells)) for cells in clusters.values())
    if len(kinds) > 1:
        failures.append(f"spare map: clusters differ in their cells: {len(kinds)} kinds")
    if len(failures) == earlier:
        print(f"ok       spare map: {len(mapped)} cells in {len(clusters)} clusters, as the netlist has them")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=PATH")
    parser.add_argument("--cap-scale", nargs="+", required=True, help="CORNER:SCALE")
    parser.add_argument("--pins", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--pad-count", type=int, required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--chain-ends", type=Path, required=True)
    parser.add_argument("--mbist-operations", type=Path, required=True)
    parser.add_argument("--mbist-vectors", type=Path, required=True)
    parser.add_argument("--spares", type=Path, required=True)
    args = parser.parse_args()

    failures = []

    # OUTPUTS
    for name in args.files:
        path = args.views / name
        if not path.is_file():
            failures.append(f"missing: {path}")
        elif path.stat().st_size == 0:
            failures.append(f"empty: {path}")
        else:
            print(f"ok       {path.stat().st_size:>12}  {path}")

    # CLOCK TO OUTPUT
    # Views written with several corners loaded carry the slow clock-to-output at every corner.
    if args.slow.is_file() and args.fast.is_file():
        slow = clock_to_output(args.slow)
        fast = clock_to_output(args.fast)
        if not slow:
            failures.append(f"clock-to-output: no clocked output arcs in {args.slow}")
        for key in sorted(slow):
            if key not in fast:
                failures.append(f"clock-to-output: {key[0]} from {key[1]} missing in {args.fast}")
                continue
            line = (f"{key[0]} from {key[1]}: slow {slow[key][0]:.3f} to {slow[key][1]:.3f} ns, "
                    f"fast {fast[key][0]:.3f} to {fast[key][1]:.3f} ns")
            if fast[key][0] < slow[key][0] and fast[key][1] < slow[key][1]:
                print(f"ok       clock-to-output {line}")
            else:
                failures.append(f"clock-to-output not smaller at the fast corner: {line}")
    else:
        failures.append("clock-to-output: slow or fast view missing")

    # PARASITICS
    scales = dict(item.split(":", 1) for item in args.cap_scale)
    spefs = {corner: Path(path) for corner, path in (item.split("=", 1) for item in args.spef)}
    if set(scales) != set(spefs):
        failures.append(f"SPEF: corners {sorted(spefs)} and scales {sorted(scales)} differ")
    else:
        check_spef(spefs, scales, failures)

    # PIN LIST
    directions = {}
    if not args.pins.is_file() or not args.netlist.is_file():
        failures.append(f"pin list: {args.pins} or {args.netlist} is missing")
    else:
        directions = check_pins(args.pins, args.netlist, args.pad_count, args.supplies, failures)

    # CHAIN ENDS
    if not args.chain_ends.is_file() or not args.chains.is_file():
        failures.append(f"chain ends: {args.chain_ends} or {args.chains} is missing")
    else:
        check_chain_ends(args.chain_ends, args.chains, directions, failures)

    # MEMORY TEST
    if not args.mbist_operations.is_file() or not args.mbist_vectors.is_file():
        failures.append(f"memory test: {args.mbist_operations} or {args.mbist_vectors} is missing")
    else:
        check_memory_test(args.mbist_operations, args.mbist_vectors, failures)

    # SPARE CELLS
    if not args.spares.is_file() or not args.netlist.is_file():
        failures.append(f"spare map: {args.spares} or {args.netlist} is missing")
    else:
        check_spare_map(args.spares, args.netlist, failures)

    for failure in failures:
        print(f"FAIL     {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
