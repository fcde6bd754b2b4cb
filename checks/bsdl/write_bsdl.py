import argparse
import csv
import os
import re
import sys

import boundary_trace as boundary

# DESIGN CONSTANTS
# Peel-TRG interface, JTAG: instruction codes. The IDCODE and the MBIST register's length come from the build.
INSTRUCTION_LENGTH = 4
INSTRUCTION_CAPTURE = "0001"
INSTRUCTIONS = [("EXTEST", ["0000"]), ("IDCODE", ["0001"]), ("SAMPLE", ["0010"]), ("PRELOAD", ["0010"]),
                ("MBIST", ["1000"])]
TCK_MAX_HZ = 10e6
COMPLIANCE = [("test_mode", "0"), ("scan_enable", "0")]

SIDES = {"w": "west", "n": "north", "e": "east", "s": "south"}
SIDE_ORDER = ("west", "north", "east", "south")
CELL_FUNCTIONS = {"input": ("BC_4", "input"), "clock": ("BC_4", "clock"), "output": ("BC_1", "output2")}


def fail(message):
    print(f"BSDL WRITE FAIL: {message}")
    sys.exit(1)


# PAD ORDER
# The pin list of the hand-off numbers the pads along each side from its lower-left end, in the order that the pad
# script places them. A pin is named by the first letter of its side and that number, for example W2.
def pads_from_script(path, graph):
    with open(path) as script:
        text = script.read()
    match = re.search(r"^set pad_order \{(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"no pad_order in {path}")
    rows = []
    for letter, names in re.findall(r"\b([wnse])\s*\{([^}]*)\}", match.group(1)):
        for order, name in enumerate(names.split(), start=1):
            instance = graph.instances.get(f"u_pad_{letter}_{name}")
            if instance is None:
                fail(f"pad u_pad_{letter}_{name} of {path} is not in the netlist")
            rows.append({"side": SIDES[letter], "order": str(order), "pad": instance.name,
                         "net": pad_net(graph, instance)})
    return rows


def pad_net(graph, instance):
    ports = [net for net in instance.pins.values() if net in graph.inputs or net in graph.outputs]
    if len(ports) == 1:
        return ports[0]
    supply = re.fullmatch(r"sg13g2_IOPad(IO)?(Vdd|Vss)", instance.cell)
    if ports or not supply:
        fail(f"pad {instance.name} ({instance.cell}) has ports {ports}")
    return ((supply.group(1) or "") + supply.group(2)).upper()


def pads_from_list(path):
    with open(path) as table:
        rows = list(csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"))
    if not rows or not {"side", "order", "pad", "net"} <= set(rows[0]):
        fail(f"{path} has no columns side, order, pad and net")
    return rows


def pin_map(rows, graph):
    pins = {}
    for row in rows:
        if row["side"] not in SIDE_ORDER:
            fail(f"pad {row['pad']} on side {row['side']}")
        pins.setdefault(row["net"], []).append((SIDE_ORDER.index(row["side"]), int(row["order"])))
    pins = {net: [SIDE_ORDER[side][0].upper() + str(order) for side, order in sorted(places)]
            for net, places in pins.items()}
    for port in graph.inputs + graph.outputs:
        if len(pins.get(port, [])) != 1:
            fail(f"port {port} has pins {pins.get(port, [])} in the pad order")
    return pins


# PORTS
def port_groups(graph):
    """Ports in netlist order, a bus once with its bits: (name, direction, bits or None)."""
    groups = []
    for direction, names in (("in", graph.inputs), ("out", graph.outputs)):
        for name in names:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            group = next((item for item in groups if item[0] == base), None)
            if group is None:
                groups.append((base, direction, [] if bit is not None else None))
                group = groups[-1]
            if bit is not None:
                group[2].append(bit)
    for name, _, bits in groups:
        if bits is not None and sorted(bits) != list(range(len(bits))):
            fail(f"bus {name} has bits {sorted(bits)}")
    return groups


def bsdl_port(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return f"{match.group(1)}({match.group(2)})" if match else name


def supplies(pins):
    return [(net, pins[net]) for net in ("VDD", "VSS", "IOVDD", "IOVSS") if net in pins]


def string_lines(items, indent="    "):
    lines = [f'{indent}"{item}, " &' for item in items[:-1]]
    lines.append(f'{indent}"{items[-1]}"')
    return "\n".join(lines)


# BSDL
def write(out, entity, netlist_path, pad_source, graph, pins, cells, idcode, mbist_length):
    groups = port_groups(graph)
    supply = supplies(pins)
    width = max(len(name) for name, _, _ in groups + [(net, None, None) for net, _ in supply])
    lines = [
        f"-- BSDL of {entity}, written by checks/bsdl/write_bsdl.py from the netlist {netlist_path} and the pad",
        f"-- order of {pad_source}. Pins are named by the side of the die (W, N, E, S) and the pad's order along it",
        "-- from the side's lower-left end, as in the hand-off pin list.",
        "",
        f"entity {entity} is",
        "",
        '  generic (PHYSICAL_PIN_MAP : string := "PADS");',
        "",
        "  port (",
    ]
    entries = []
    for name, direction, bits in groups:
        kind = "bit" if bits is None else f"bit_vector (0 to {len(bits) - 1})"
        entries.append(f"    {name:<{width}} : {direction:<7} {kind}")
    for net, net_pins in supply:
        entries.append(f"    {net:<{width}} : linkage bit_vector (1 to {len(net_pins)})")
    lines.append(";\n".join(entries))
    lines += ["  );", "", "  use STD_1149_1_2001.all;", "",
              f'  attribute COMPONENT_CONFORMANCE of {entity} : entity is "STD_1149_1_2001";', "",
              f"  attribute PIN_MAP of {entity} : entity is PHYSICAL_PIN_MAP;", "",
              "  constant PADS : PIN_MAP_STRING :="]
    mapping = []
    for name, _, bits in groups:
        if bits is None:
            mapping.append(f"{name} : {pins[name][0]}")
        else:
            mapping.append(f"{name} : (" + ", ".join(pins[f"{name}[{bit}]"][0] for bit in range(len(bits))) + ")")
    for net, net_pins in supply:
        mapping.append(f"{net} : (" + ", ".join(net_pins) + ")")
    lines.append(string_lines(mapping) + ";")

    lines += ["",
              "  -- tdo is high-impedance outside Shift-IR and Shift-DR, and the board pulls it up.",
              "  attribute TAP_SCAN_IN of tdi : signal is true;",
              "  attribute TAP_SCAN_MODE of tms : signal is true;",
              "  attribute TAP_SCAN_OUT of tdo : signal is true;",
              f"  attribute TAP_SCAN_CLOCK of tck : signal is ({TCK_MAX_HZ / 1e6:.1f}e6, BOTH);",
              "  attribute TAP_SCAN_RESET of trst_n : signal is true;",
              "",
              f"  attribute COMPLIANCE_PATTERNS of {entity} : entity is",
              f'    "({", ".join(port for port, _ in COMPLIANCE)}) ({"".join(value for _, value in COMPLIANCE)})";',
              "",
              f"  attribute INSTRUCTION_LENGTH of {entity} : entity is {INSTRUCTION_LENGTH};",
              "",
              "  -- Every code that selects no other register selects BYPASS.",
              f"  attribute INSTRUCTION_OPCODE of {entity} : entity is"]
    used = {code for _, codes in INSTRUCTIONS for code in codes}
    bypass = ["1" * INSTRUCTION_LENGTH] + [format(value, f"0{INSTRUCTION_LENGTH}b")
                                           for value in range(2 ** INSTRUCTION_LENGTH - 1)
                                           if format(value, f"0{INSTRUCTION_LENGTH}b") not in used]
    name_width = max(len(name) for name, _ in INSTRUCTIONS + [("BYPASS", None)])
    opcodes = [f"{name:<{name_width}} ({', '.join(codes)})" for name, codes in INSTRUCTIONS + [("BYPASS", bypass)]]
    lines.append(string_lines(opcodes) + ";")
    lines += ["",
              f'  attribute INSTRUCTION_CAPTURE of {entity} : entity is "{INSTRUCTION_CAPTURE}";',
              "",
              f"  attribute IDCODE_REGISTER of {entity} : entity is"]
    bits = format(idcode, "032b")
    lines += [f'    "{bits[0:4]}" &               -- version',
              f'    "{bits[4:20]}" &   -- part number',
              f'    "{bits[20:31]}" &        -- manufacturer',
              f'    "{bits[31]}";']
    lines += ["",
              f"  attribute REGISTER_ACCESS of {entity} : entity is",
              f'    "MBIST[{mbist_length}] (MBIST)";',
              "",
              f"  attribute BOUNDARY_LENGTH of {entity} : entity is {len(cells)};",
              "",
              "  -- Cell 0 is nearest tdo. Input and clock cells observe the pad's core-side pin. Output cells capture",
              "  -- the value that the core presents to the pin and have an update flop without reset.",
              f"  attribute BOUNDARY_REGISTER of {entity} : entity is",
              "    --  num  cell  port               function  safe"]
    entries = []
    for number, cell in enumerate(cells):
        name, function = CELL_FUNCTIONS[cell.kind]
        entries.append(f"{number:>3} ({name}, {bsdl_port(cell.port) + ',':<18} {function + ',':<8} X)")
    lines.append(string_lines(entries, indent="    ") + ";")
    lines += ["",
              f"  attribute DESIGN_WARNING of {entity} : entity is",
              '    "The update flops of the output cells have no reset, so PRELOAD must come before EXTEST. " &',
              '    "trst_n is pulled low on the board and driven high only by a JTAG probe.";',
              "",
              f"end {entity};",
              ""]
    with open(out, "w") as bsdl:
        bsdl.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", default=os.environ.get("LIB_SLOW", "").split())
    parser.add_argument("--pins", help="hand-off pin list to take the pad order from, else the pad script's order")
    parser.add_argument("--pad-script", default="flow/pads.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--idcode", required=True, type=lambda text: int(text, 0), help="the build's IDCODE")
    parser.add_argument("--mbist-length", required=True, type=int, help="the build's MBIST register length")
    args = parser.parse_args()

    if not args.lib:
        fail("no Liberty files, give --lib or LIB_SLOW")
    for path in [args.netlist] + args.lib + [args.pins or args.pad_script]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        graph = boundary.Graph(args.netlist, args.lib)
        cells = boundary.trace_chain(graph)
    except boundary.TraceError as error:
        fail(str(error))

    rows = pads_from_list(args.pins) if args.pins else pads_from_script(args.pad_script, graph)
    pins = pin_map(rows, graph)
    for number, cell in enumerate(cells):
        extra = cell.buffer or (f"update {cell.update}, multiplexer {cell.multiplexer}" if cell.update else "")
        print(f"cell {number:>2}  {cell.port:<18} {cell.kind:<7} {pins[cell.port][0]:<4} {cell.flop}  {extra}")
    without = [port for port in graph.inputs + graph.outputs
               if port not in {cell.port for cell in cells} and port not in boundary.TAP_PORTS]
    print("ports without a cell: " + " ".join(without + list(boundary.TAP_PORTS)))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write(args.out, graph.module, args.netlist, args.pins or args.pad_script, graph, pins, cells,
          args.idcode, args.mbist_length)
    kinds = {kind: sum(cell.kind == kind for cell in cells) for kind in ("input", "clock", "output")}
    print(f"BSDL WRITTEN {args.out}: {len(cells)} cells ({kinds['input']} input, {kinds['clock']} clock, "
          f"{kinds['output']} output), {len(rows)} pads")


if __name__ == "__main__":
    main()
