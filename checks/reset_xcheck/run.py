import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import simrun

NAME = "reset X check"
HERE = os.path.dirname(os.path.abspath(__file__))
STARTS = ("x", "ones")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
FLOP = re.compile(r"sg13g2_s?df\w*$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
CONTROLS = ("RESET_B", "SET_B")


class StateCell:
    """A flop or latch of the netlist with the pins of its kit model. A latch's gate is open at open_level."""

    def __init__(self, name, cell, pins):
        self.reference = f"reset_tb.dut.{name} " if name.startswith("\\") else f"reset_tb.dut.{name}"
        self.pins = pins
        self.controls = [pin for pin in CONTROLS if pin in pins]
        self.gate = next((pin for pin in ("GATE", "GATE_N") if pin in pins), None)
        self.open_level = "1'b0" if self.gate == "GATE_N" else "1'b1"
        self.closed_level = "1'b1" if self.gate == "GATE_N" else "1'b0"
        clock = self.gate if LATCH.match(cell) else "CLK"
        if clock not in pins or not {"D", "Q"} <= pins:
            simrun.fail(NAME, f"{name} ({cell}): the kit model lacks a clock or gate, D or Q")

    def pin(self, name):
        return f"{self.reference}.{name}"


def kit_pins(path):
    """Ports of every module of a kit model file."""
    with open(path) as source:
        text = source.read()
    return {name: set(re.findall(r"\w+", ports)) for name, ports in re.findall(r"^module\s+(\w+)\s*\((.*?)\);", text,
                                                                           re.M | re.S)}


def state_cells(netlist, models):
    """Returns the flops and latches and the SRAM macros of a flat netlist."""
    with open(netlist) as source:
        text = source.read()
    cells = []
    memories = []
    for match in INSTANCE.finditer(text):
        cell, name, _ = match.groups()
        if FLOP.match(cell) or LATCH.match(cell):
            if cell not in models:
                simrun.fail(NAME, f"no kit model of {cell} ({name})")
            cells.append(StateCell(name, cell, models[cell]))
        elif cell.startswith("RM_IHPSG13_"):
            memories.append(f"reset_tb.dut.{name} " if name.startswith("\\") else f"reset_tb.dut.{name}")
    if not cells or not memories:
        simrun.fail(NAME, f"no flops or no SRAM macros found in {netlist}")
    return cells, memories


def start_module(path, start, cells, memories):
    """Writes the module that sets the start state and reports it at 0.4 ns.

    Every clock is low at 0 ns, so the latch of a clock gate is transparent and holds no state of its own. A flop is
    set to 1 by forcing its reset and set pins inactive, its data pin to 1 and its clock through a rising edge, and a
    latch by opening and closing its gate on a data pin at 1. The pins are then released, so that a reset that is
    active at the start clears the cell again, as it would on the chip."""
    expected = "1'b1" if start == "ones" else "1'bx"
    lines = ["`timescale 1ns/1ps", "", "module reset_start;", "",
             "  int at_start = 0;", "  int held = 0;", "  int transparent = 0;", "  int other = 0;",
             "  int memories_start = 0;", "", "  initial begin"]

    if start == "ones":
        lines.append("    #0.1;")
        for cell in cells:
            for pin in cell.controls:
                lines.append(f"    force {cell.pin(pin)} = 1'b1;")
            if "SCE" in cell.pins:
                lines.append(f"    force {cell.pin('SCE')} = 1'b0;")
            lines.append(f"    force {cell.pin('D')} = 1'b1;")
            if cell.gate:
                lines.append(f"    force {cell.pin(cell.gate)} = {cell.open_level};")
            else:
                lines.append(f"    force {cell.pin('CLK')} = 1'b0;")
        lines.append("    #0.1;")
        for cell in cells:
            if cell.gate:
                lines.append(f"    force {cell.pin(cell.gate)} = {cell.closed_level};")
            else:
                lines.append(f"    force {cell.pin('CLK')} = 1'b1;")
        lines.append("    #0.1;")
        for cell in cells:
            for pin in cell.controls + [pin for pin in ("SCE", "D") if pin in cell.pins] + [cell.gate or "CLK"]:
                lines.append(f"    release {cell.pin(pin)};")
        for reference in memories:
            core = f"{reference}.i_SRAM_1P_behavioral_bm_bist"
            lines.append(f"    foreach ({core}.memory[address]) {core}.memory[address] = '1;")
            lines.append(f"    {core}.dr_r = '1;")
        lines.append("    #0.1;")
    else:
        lines.append("    #0.4;")

    # START REPORT
    # A cell whose reset or set is active must hold its value, an open latch is not judged, and every other cell
    # must hold the start value.
    for cell in cells:
        branch = "if"
        for pin, value in (("RESET_B", "1'b0"), ("SET_B", "1'b1")):
            if pin in cell.controls:
                lines.append(f"    {branch} ({cell.pin(pin)} === 1'b0) begin if ({cell.pin('Q')} === {value}) held++; "
                             f"else other++; end")
                branch = "else if"
        if cell.gate:
            lines.append(f"    {branch} ({cell.pin(cell.gate)} === {cell.open_level}) transparent++;")
            branch = "else if"
        lines.append(f"    {branch} ({cell.pin('Q')} === {expected}) at_start++;")
        lines.append("    else other++;")
    for reference in memories:
        core = f"{reference}.i_SRAM_1P_behavioral_bm_bist"
        lines.append(f"    if ({core}.dr_r === {{32{{{expected}}}}} && {core}.memory[0] === {{32{{{expected}}}}} &&")
        lines.append(f"        {core}.memory[$size({core}.memory) - 1] === {{32{{{expected}}}}}) memories_start++;")

    lines += [f'    $display("RESET START {start}: %0d flops and latches at the start value, %0d held by their reset, '
              f'%0d latches open, %0d other, %0d of {len(memories)} memories", at_start, held, transparent, other, '
              'memories_start);',
              f"    if (other != 0 || at_start + held + transparent != {len(cells)} ||",
              f"        memories_start != {len(memories)})",
              f'      $display("RESET FAIL: the start from {start} did not take");',
              "  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--start", choices=STARTS + ("both",), default="both")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    simrun.need_files(NAME, [args.netlist])
    models = kit_pins(simrun.kit_file(NAME, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"))
    cells, memories = state_cells(args.netlist, models)
    starts = STARTS if args.start == "both" else (args.start,)
    failures = 0
    traces = {}

    for start in starts:
        folder = os.path.join(args.out, start)
        os.makedirs(folder, exist_ok=True)
        start_file = os.path.join(folder, "reset_start.sv")
        start_module(start_file, start, cells, memories)
        files = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS + simrun.SRAM_MODELS]
        files += [args.netlist, start_file, os.path.join(HERE, "reset_tb.sv")]
        file_list = os.path.join(folder, "files.f")
        simrun.write_list(file_list, files)
        log = os.path.join(folder, "sim.log")
        code, lines, seconds = simrun.simulate(f"{NAME} from {start}", file_list, "reset_tb",
                                               [f"+seed={args.seed}", f"+cycles={args.cycles}", f"+start={start}"],
                                               log, args.timeout)
        traces[start] = [line for line in lines if line.startswith("RESET TRACE ")]
        failures += simrun.verdict(f"{NAME} from {start}", code, lines, seconds, log, "RESET")

    # Known outputs from X hold for any start, unless a model treats X too kindly, so the start from ones must give
    # the same outputs.
    if len(starts) == 2 and not failures:
        if len(traces["x"]) != 2 or traces["x"] != traces["ones"]:
            print(f"FAIL {NAME}: the outputs after reset differ between the starts from x and from ones")
            sys.exit(1)
        print(f"PASS {NAME}: outputs after reset equal from both starts")
    if failures:
        print(f"FAIL {NAME}: {failures} of {len(starts)} starts failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
