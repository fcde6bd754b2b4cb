#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

HOLD_NAME = r"hold\d+"
TOTAL_LIMIT = 0.08
SRAM_LIMIT = 0.025
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


def fail(message):
    print(f"FAIL hold share: {message}")
    sys.exit(1)


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None, "outputs": set(), "inputs": set()}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    kind = "outputs" if words[1] == "OUTPUT" else "inputs" if words[1] == "INPUT" else None
                    if kind:
                        macros[name][kind].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    with open(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS")
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS")
    nets = {}
    for entry in section.group(1).split(";"):
        head = entry.split("+", 1)[0]
        match = re.match(r"\s*- (\S+)", head)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--name", default=HOLD_NAME, help="pattern of the hold repair's instance names")
    parser.add_argument("--allow-none", action="store_true", help="pass a design in which no hold cell was needed")
    parser.add_argument("--macro", default=os.environ.get("SRAM"), help="the SRAM macro, by default the build's")
    args = parser.parse_args()
    if not args.macro:
        fail("no SRAM macro named: give --macro or set SRAM")

    macros = read_lefs(args.lef)
    components, nets = read_def(args.def_file)
    unknown = sorted({master for master in components.values() if master not in macros})
    if unknown:
        fail(f"masters missing from the LEFs: {', '.join(unknown[:5])}")

    def area(master):
        width, height = macros[master]["size"]
        return width * height

    # AREAS
    cell_area = 0.0
    hold = {}
    pattern = re.compile(args.name)
    for name, master in components.items():
        kind = macros[master]["class"]
        if not kind.startswith("CORE") or kind in PHYSICAL_CLASSES:
            continue
        cell_area += area(master)
        if pattern.fullmatch(name):
            hold[name] = master
    if cell_area == 0:
        fail("no standard cells in the DEF")
    if not hold and not args.allow_none:
        fail(f"no instance named like {args.name}: the DEF is from before hold repair, or the repair names its cells "
             "otherwise")

    # HOLD CELLS AT THE SRAM INPUTS
    # A chain of hold cells ending on an SRAM input pin counts there whole.
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance][pin] = net
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in components and pin in macros[components[instance]]["outputs"]:
                drivers[net] = instance
    at_sram = set()
    srams = [name for name, master in components.items() if master == args.macro]
    for sram in srams:
        for pin, net in pins_of[sram].items():
            if pin not in macros[args.macro]["inputs"]:
                continue
            driver = drivers.get(net)
            while driver in hold and driver not in at_sram:
                at_sram.add(driver)
                inputs = [pins_of[driver][pin] for pin in macros[hold[driver]]["inputs"] if pin in pins_of[driver]]
                driver = drivers.get(inputs[0]) if len(inputs) == 1 else None

    hold_area = sum(area(master) for master in hold.values())
    sram_area = sum(area(hold[name]) for name in at_sram)
    total_share = hold_area / cell_area
    sram_share = sram_area / cell_area
    masters = defaultdict(int)
    for master in hold.values():
        masters[master] += 1
    print(f"     standard-cell area {cell_area:.1f} um2 in {args.def_file}, {len(srams)} SRAMs")
    print(f"     hold cells: {len(hold)} ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
    print(f"     hold cell area {hold_area:.1f} um2, {100 * total_share:.2f}% (limit {100 * TOTAL_LIMIT:.1f}%)")
    print(f"     at SRAM inputs: {len(at_sram)} cells, {sram_area:.1f} um2, {100 * sram_share:.2f}% "
          f"(limit {100 * SRAM_LIMIT:.1f}%)")

    failures = []
    if total_share >= TOTAL_LIMIT:
        failures.append(f"hold cells take {100 * total_share:.2f}% of the standard-cell area")
    if sram_share > SRAM_LIMIT:
        failures.append(f"hold cells at SRAM inputs take {100 * sram_share:.2f}%")
    if failures:
        fail(", ".join(failures))
    print(f"PASS hold share: {100 * total_share:.2f}% in all, {100 * sram_share:.2f}% at SRAM inputs")


if __name__ == "__main__":
    main()
