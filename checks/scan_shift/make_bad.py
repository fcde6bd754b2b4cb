import argparse
import csv
import re
import sys


def netlist_name(def_name):
    return re.sub(r"\\(.)", r"\1", def_name)


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"instance {name} not in the netlist")
    end = text.index(";", start)
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]", text[start:end + 1], re.S)
    if not match:
        sys.exit(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end + 1]
    block, count = re.subn(r"\." + pin + r"\((.*?)\)(\s*[,)])", lambda m: f".{pin}({net}){m.group(2)}", block, count=1,
                           flags=re.S)
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + block + text[end + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kind", choices=["swap", "cut"], required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--order", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as table:
        rows = [row for row in csv.DictReader(table, delimiter="\t") if int(row["chain"]) == args.chain]
    rows.sort(key=lambda row: int(row["order"]))
    first, second, third = (netlist_name(rows[args.order + step]["instance"]) for step in range(3))
    if any(rows[args.order + step]["edge"] == "latch" for step in range(3)):
        sys.exit("pick an order away from the lockup latch")
    with open(args.netlist) as source:
        text = source.read()

    # A swap exchanges two neighbours, so the chain keeps its length and only the order is wrong. A cut feeds the
    # second flop from the first one's input, so the chain is one flop shorter.
    feed = pin_net(text, first, "SCD")
    if args.kind == "swap":
        text = set_pin(text, second, "SCD", feed)
        text = set_pin(text, first, "SCD", pin_net(text, second, "Q"))
        text = set_pin(text, third, "SCD", pin_net(text, first, "Q"))
        print(f"chain {args.chain}: {first} and {second} swapped")
    else:
        text = set_pin(text, second, "SCD", feed)
        print(f"chain {args.chain}: {first} cut out")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
