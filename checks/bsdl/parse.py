import argparse
import collections
import collections.abc
import sys

import bsdl_reader


def fail(message):
    print(f"BSDL PARSE FAIL: {message}")
    sys.exit(1)


# The parser's grammar package still imports the container classes from collections, which Python 3.10 dropped, so
# they are put back before the import.
for name in ("Mapping", "MutableMapping", "Sequence", "MutableSequence", "Iterable", "Callable", "Set", "MutableSet"):
    if not hasattr(collections, name):
        setattr(collections, name, getattr(collections.abc, name))
try:
    from bsdl_parser import bsdl as grammar
    from bsdl_parser import bsdl2json
except ImportError as error:
    fail(f"the BSDL parser package bsdl-parser is not installed ({error})")


def port_name(port_id):
    return port_id if isinstance(port_id, str) else f"{port_id[0]}[{port_id[2]}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bsdl")
    args = parser.parse_args()

    with open(args.bsdl) as source:
        text = source.read()
    try:
        tree = grammar.bsdlParser().parse(text, "bsdl_description", semantics=bsdl2json.BsdlSemantics(),
                                          parseinfo=False).asjson()
    except Exception as error:
        first = str(error).strip().splitlines()
        fail(f"the parser rejects {args.bsdl}: {' / '.join(first[:3])}")
    try:
        ours = bsdl_reader.read(args.bsdl)
    except bsdl_reader.BsdlError as error:
        fail(f"the replay's reader rejects {args.bsdl}: {error}")

    # COMPARISON
    # What a board tool takes from the file must be what the replay takes from it.
    findings = []

    def compare(what, theirs, mine):
        if theirs != mine:
            findings.append(f"{what}: parser {theirs}, replay reader {mine}")

    compare("entity", tree["component_name"], ours.entity)
    compare("standard", tree["standard_use_statement"], "STD_1149_1_2001")
    ports = []
    for entry in tree["logical_port_description"]:
        for name in entry["identifier_list"]:
            dimension = entry["port_dimension"]
            indices = None
            if isinstance(dimension, dict):
                first, direction, last = dimension["bit_vector"]
                step = 1 if direction.lower() == "to" else -1
                indices = list(range(int(first), int(last) + step, step))
            ports.append((name, entry["pin_type"].lower(), indices))
    compare("ports", ports, ours.ports)

    mappings = tree["device_package_pin_mappings"]
    pin_map = {}
    for entry in mappings[0]["pin_map"] if mappings else []:
        indices = next(item[2] for item in ports if item[0] == entry["port_name"])
        pins = entry["pin_list"] if isinstance(entry["pin_list"], list) else [entry["pin_list"]]
        if indices is None:
            pin_map[entry["port_name"]] = pins[0]
        else:
            pin_map.update({f"{entry['port_name']}[{index}]": pin for index, pin in zip(indices, pins)})
    compare("pin map", pin_map, ours.pin_map)

    clock = next(item["tap_scan_clock"] for item in tree["scan_port_identification"] if "tap_scan_clock" in item)
    compare("TCK maximum", float(clock["frequency"]), ours.tck_max_hz)
    patterns = tree["compliance_enable_description"]["compliance_patterns"]
    compare("compliance patterns", dict(zip(patterns["compliance_port_list"], patterns["pattern_list"][0])),
            ours.compliance)

    registers = tree["instruction_register_description"]
    compare("instruction length", int(registers["instruction_length"]), ours.instruction_length)
    compare("opcodes", {item["instruction_name"].upper(): item["opcode_list"]
                        for item in registers["instruction_opcodes"]}, ours.opcodes)
    compare("instruction capture", "".join(registers["instruction_capture"]), ours.instruction_capture)
    compare("IDCODE", "".join(tree["optional_register_description"]["idcode_register"]), ours.idcode)
    access = {}
    for entry in tree["register_access_description"] or []:
        for capture in entry["instruction_capture_list"]:
            access[capture["instruction_name"].upper()] = (entry["register"]["reg_name"],
                                                           int(entry["register"]["reg_length"]))
    compare("register access", access, ours.register_access)

    boundary = tree["boundary_scan_register_description"]["fixed_boundary_stmts"]
    compare("boundary length", int(boundary["boundary_length"]), ours.boundary_length)
    cells = []
    for entry in boundary["boundary_register"]:
        spec = entry["cell_info"]["cell_spec"]
        cells.append((int(entry["cell_number"]), spec["cell_name"], port_name(spec["port_id"]),
                      spec["function"].lower(), spec["safe_bit"]))
    cells.sort()
    compare("boundary cells", cells, [(cell.number, cell.name, cell.pin, cell.function, cell.safe)
                                      for cell in ours.cells])

    for finding in findings:
        print(f"mismatch {finding}")
    if findings:
        fail(f"{len(findings)} items read differently")
    print(f"BSDL PARSE PASS {args.bsdl}: parsed by bsdl-parser under the 1149.1 grammar, {len(ports)} ports, "
          f"{len(pin_map)} port pins, {len(registers['instruction_opcodes'])} instructions, {len(cells)} boundary "
          "cells, read the same by the replay's reader")


if __name__ == "__main__":
    main()
