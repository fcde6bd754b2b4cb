import argparse
import re
import sys

CELL = re.compile(r'"(\s*)(\d+)(\s*\(\s*BC_\d+\s*,\s*)([\w()]+)(\s*,)')


def fail(message):
    print(f"BSDL BAD CASE FAIL: {message}")
    sys.exit(1)


def cell_lines(lines):
    found = {}
    for index, line in enumerate(lines):
        match = CELL.search(line)
        if match:
            found[int(match.group(2))] = index
    if not found:
        fail("no boundary cells")
    return found


def swap(lines, first, second):
    found = cell_lines(lines)
    ports = {}
    for number in (first, second):
        if number not in found:
            fail(f"no cell {number}")
        ports[number] = CELL.search(lines[found[number]]).group(4)
    for number, other in ((first, second), (second, first)):
        line = lines[found[number]]
        match = CELL.search(line)
        lines[found[number]] = line[:match.start(4)] + ports[other] + line[match.end(4):]
    return f"cells {first} ({ports[first]}) and {second} ({ports[second]}) swapped"


def remove(lines, number):
    found = cell_lines(lines)
    if number not in found:
        fail(f"no cell {number}")
    port = CELL.search(lines[found[number]]).group(4)
    last = max(found)
    del lines[found[number]]
    found = cell_lines(lines)
    for cell, index in found.items():
        if cell > number:
            lines[index] = CELL.sub(lambda match: f'"{match.group(1)}{cell - 1}{match.group(3)}{match.group(4)}'
                                    f'{match.group(5)}', lines[index], count=1)
    # The last entry ends the string, so the one before it loses its comma when the last is taken out.
    if number == last:
        lines[found[max(found)]] = re.sub(r', " &\s*$', '";', lines[found[max(found)]])
    text = "\n".join(lines)
    text, count = re.subn(r"(BOUNDARY_LENGTH\s+of\s+\w+\s*:\s*entity\s+is\s+)(\d+)",
                          lambda match: f"{match.group(1)}{int(match.group(2)) - 1}", text)
    if count != 1:
        fail("no BOUNDARY_LENGTH")
    lines[:] = text.split("\n")
    return f"cell {number} ({port}) taken out, the cells above it renumbered and the length cut by one"


def swap_opcodes(lines):
    text = "\n".join(lines)
    codes = {}
    for name in ("EXTEST", "SAMPLE"):
        match = re.search(rf'"{name}\s*\(([01]+)\)', text)
        if not match:
            fail(f"no single code for {name}")
        codes[name] = match.group(1)
    for name, other in (("EXTEST", "SAMPLE"), ("SAMPLE", "EXTEST"), ("PRELOAD", "EXTEST")):
        text = re.sub(rf'("{name}\s*\()[01]+(\))', lambda match: match.group(1) + codes[other] + match.group(2),
                      text)
    lines[:] = text.split("\n")
    return f"EXTEST takes {codes['SAMPLE']} and SAMPLE and PRELOAD take {codes['EXTEST']}"


def shorten_register(lines, name):
    for index, line in enumerate(lines):
        match = re.search(rf'"{name}\[(\d+)\]', line)
        if match:
            bits = int(match.group(1))
            lines[index] = line.replace(match.group(0), f'"{name}[{bits - 1}]')
            return f"{name} given {bits - 1} bits instead of {bits}"
    fail(f"no {name} register in REGISTER_ACCESS")


def break_syntax(lines):
    for index, line in enumerate(lines):
        if re.search(r"BOUNDARY_LENGTH\s+of.*;\s*$", line):
            lines[index] = line.rstrip()[:-1]
            return "the semicolon after BOUNDARY_LENGTH removed"
    fail("no BOUNDARY_LENGTH line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bsdl")
    parser.add_argument("--kind", choices=["swap", "missing", "opcode", "length", "syntax"], required=True)
    parser.add_argument("--cells", type=int, nargs="+", default=[20, 21], help="cells to swap, or the one to drop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.bsdl) as source:
        lines = source.read().split("\n")
    if args.kind == "swap":
        if len(args.cells) != 2:
            fail("a swap takes two cells")
        change = swap(lines, *args.cells)
    elif args.kind == "missing":
        change = remove(lines, args.cells[0])
    elif args.kind == "opcode":
        change = swap_opcodes(lines)
    elif args.kind == "length":
        change = shorten_register(lines, "MBIST")
    else:
        change = break_syntax(lines)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.out}: {change}")


if __name__ == "__main__":
    main()
