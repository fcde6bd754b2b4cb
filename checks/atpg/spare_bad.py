import argparse
import csv
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from spares import NAME  # noqa: E402

# CLUSTER
# Used when the netlist has no spare cells yet. Two tie-low and two tie-high cells drive every input and the
# outputs are open, as in the layout's clusters.
CLUSTER = [
    ("sg13g2_inv_2", "inv2", {"A": "lo0"}),
    ("sg13g2_inv_4", "inv4", {"A": "hi0"}),
    ("sg13g2_nand2_2", "nand2", {"A": "lo0", "B": "hi1"}),
    ("sg13g2_nor2_2", "nor2", {"A": "lo1", "B": "hi0"}),
    ("sg13g2_and2_2", "and2", {"A": "lo0", "B": "lo1"}),
    ("sg13g2_a21oi_2", "a21oi", {"A1": "hi0", "A2": "lo0", "B1": "lo1"}),
    ("sg13g2_mux2_2", "mux2", {"A0": "lo0", "A1": "hi1", "S": "lo1"}),
    ("sg13g2_xor2_1", "xor2", {"A": "lo0", "B": "lo1"}),
    ("sg13g2_buf_4", "buf4", {"A": "hi1"}),
    ("sg13g2_dfrbp_1", "dfrbp", {"CLK": "lo0", "D": "lo0", "RESET_B": "hi0"}),
    ("sg13g2_sdfrbp_1", "sdfrbp", {"CLK": "lo1", "D": "lo1", "SCD": "lo1", "SCE": "lo1", "RESET_B": "hi1"}),
]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def fail(message):
    print(f"SPARE BAD FAIL: {message}")
    sys.exit(1)


def cluster(number):
    prefix = f"spare_c{number:02d}"
    lines = [f" wire {prefix}_{net};" for net in ("lo0", "lo1", "hi0", "hi1")]
    for index in range(2):
        lines.append(f" sg13g2_tielo {prefix}_tielo_{index} (.L_LO({prefix}_lo{index}));")
        lines.append(f" sg13g2_tiehi {prefix}_tiehi_{index} (.L_HI({prefix}_hi{index}));")
    for cell, what, pins in CLUSTER:
        connections = ", ".join(f".{pin}({prefix}_{net})" for pin, net in pins.items())
        lines.append(f" {cell} {prefix}_{what} ({connections});")
    return "\n".join(lines) + "\n"


def instances(text):
    """Cell, name and the span from the cell name to the closing semicolon of every instance."""
    found = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        found.append((match.group(1), name, match.start(1), text.index(";", match.start(1)) + 1))
    return found


def replace_span(text, start, end, block):
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as source:
        text = source.read()
    if "endmodule" not in text:
        fail(f"{args.netlist} has no module")

    # CLEAN CASE
    found = instances(text)
    spares = [(cell, name) for cell, name, _, _ in found if NAME.fullmatch(name)]
    numbers = {int(NAME.fullmatch(name).group(1)) for _, name in spares}
    nand = [name for cell, name in spares if cell == "sg13g2_nand2_2"]
    if not nand:
        number = 90 if 90 not in numbers else max(numbers) + 1
        end = text.rindex("endmodule")
        text = text[:end] + cluster(number) + text[end:]
        found = instances(text)
        nand = [f"spare_c{number:02d}_nand2"]
        print(f"added spare cluster {number:02d}, the netlist has none with a spare NAND2")
    else:
        number = int(NAME.fullmatch(nand[0]).group(1))
        print(f"the netlist has {len(spares)} spare cells")
    with open(os.path.join(args.out, "clean.v"), "w") as out:
        out.write(text)
    span = {name: (cell, start, end) for cell, name, start, end in found}
    spare = nand[0]

    # SPARE IN USE
    # The spare NAND2 takes over the A1 input of the first AOI22 of the logic, as a metal change would.
    cell, start, end = span[spare]
    block = text[start:end]
    net = f"spare_c{number:02d}_eco"
    if re.search(r"\.Y\(\s*\)", block):
        block = re.sub(r"\.Y\(\s*\)", f".Y({net})", block)
    elif ".Y(" in block:
        fail(f"{spare} already drives a net")
    else:
        block = block.replace("(", f"(.Y({net}), ", 1)
    target = next((item for item in found if item[0] == "sg13g2_a22oi_1"), None)
    if target is None:
        fail("the netlist has no sg13g2_a22oi_1 to connect the spare NAND2 to")
    target_cell, target_name, target_start, target_end = target
    target_block = text[target_start:target_end]
    rewired = re.sub(r"\.A1\([^)]*\)", f".A1({net})", target_block, count=1)
    if rewired == target_block:
        fail(f"{target_name} has no A1 pin")
    edits = sorted([(start, end, block), (target_start, target_end, rewired)], reverse=True)
    in_use = text
    for edit_start, edit_end, edit_block in edits:
        in_use = replace_span(in_use, edit_start, edit_end, edit_block)
    with open(os.path.join(args.out, "in_use.v"), "w") as out:
        out.write(in_use)
    print(f"in_use {spare} drives {net}, read by {target_name}/A1")

    # CELL OUTSIDE THE KIT
    block = text[start:end].replace("sg13g2_nand2_2", "sg13g2_nand2_1", 1)
    with open(os.path.join(args.out, "not_kit.v"), "w") as out:
        out.write(replace_span(text, start, end, block))
    print(f"not_kit {spare} is a sg13g2_nand2_1")

    # SPARE ON A CHAIN
    with open(args.chains) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        fail(f"{args.chains} has no rows")
    row = next((row for row in rows if row["edge"] != "latch"), None)
    if row is None:
        fail(f"{args.chains} has no flops")
    flop = re.sub(r"\\(.)", r"\1", row["instance"])
    if flop not in span:
        fail(f"chain flop {flop} is not in the netlist")
    flop_cell, flop_start, flop_end = span[flop]
    renamed = f"spare_c{number:02d}_sdfrbp_chain"
    block = text[flop_start:flop_end]
    header = re.match(r"\w+\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)", block)
    block = f"sg13g2_sdfrbp_1 {renamed} " + block[header.end():].lstrip()
    with open(os.path.join(args.out, "on_chain.v"), "w") as out:
        out.write(replace_span(text, flop_start, flop_end, block))
    row["instance"] = renamed
    with open(os.path.join(args.out, "on_chain.tsv"), "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"on_chain {renamed} replaces {flop_cell} {flop} on chain {row['chain']}")


if __name__ == "__main__":
    main()
