import argparse
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import patterns as pattern_module  # noqa: E402
import simrun  # noqa: E402

NAME = "atpg replay"
PROCEDURES = {"none": 0, "core": 1, "adc": 2, "reset": 3}
# The testbench pulses these pins in its capture cycle, so the pattern file must name them with these timings.
PULSES = {"core": "core_clk rise 10 fall 30", "adc": "adc_clk rise 10 fall 30", "reset": "rst_n fall 10 rise 30"}
WAVEFORM = "inputs 0 strobe 5 clocks_rise 10 clocks_fall 30"


def fail(message):
    print(f"ATPG REPLAY FAIL: {message}")
    sys.exit(1)


def pin_map(words):
    result = {}
    for word in words:
        port, _, value = word.partition("=")
        result[port] = value
    return result


def check_protocol(protocol):
    for key in ("shift_period_ns", "shift_cycles", "capture_cycles", "chain", "pins_shift", "pins_capture",
                "capture_inputs", "waveform_shift", "procedure"):
        if key not in protocol:
            fail(f"the pattern file has no {key} line")
    if protocol["shift_period_ns"] != ["40"] or protocol["capture_cycles"] != ["3"]:
        fail("the testbench shifts at 40 ns with three capture cycles")
    if " ".join(protocol["waveform_shift"]) != WAVEFORM:
        fail(f"shift waveform {' '.join(protocol['waveform_shift'])} is not the testbench's {WAVEFORM}")


def read_file(path):
    """The pattern file with its repeated keys (chain, procedure) kept in order."""
    protocol = {}
    repeated = {"chain": [], "procedure": []}
    parsed = pattern_module.read_patterns(path)
    with open(path) as source:
        for line in source:
            if line.startswith("pattern "):
                break
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in repeated:
                repeated[words[0]].append(words[1:])
            protocol[words[0]] = words[1:]
    return parsed, protocol, repeated


def write_inputs(out, parsed, protocol, repeated, count):
    cycles = int(protocol["shift_cycles"][0])
    chains = sorted(repeated["chain"], key=lambda words: int(words[0]))
    if [int(words[0]) for words in chains] != list(range(len(chains))):
        fail("chains must be numbered 0 .. n-1")
    for words in repeated["procedure"]:
        if words[0] in PULSES and " ".join(words[1:]) != PULSES[words[0]]:
            fail(f"procedure {words[0]} is {' '.join(words[1:])}, the testbench pulses {PULSES[words[0]]}")
    shift = pin_map(protocol["pins_shift"])
    capture = pin_map(protocol["pins_capture"])
    inputs = protocol["capture_inputs"]
    patterns = parsed.patterns[:count]
    if not patterns:
        fail("no patterns to replay")

    # PIN MAPPING
    lines = [f"localparam int PATTERNS = {len(patterns)};", f"localparam int CYCLES = {cycles};",
             f"localparam int CHAINS = {len(chains)};", f"localparam int INPUTS = {max(len(inputs), 1)};", ""]
    lines.append("task automatic shift_pins();")
    for port, value in shift.items():
        if value in ("0", "1"):
            lines.append(f"  {port} = 1'b{value};")
        elif value not in ("C", "S"):
            fail(f"shift value {value} of {port} is not 0, 1, C or S")
    lines.append("endtask\n")
    lines.append(f"task automatic capture_pins(input logic [INPUTS - 1:0] value);")
    for port, value in capture.items():
        if value in ("0", "1"):
            lines.append(f"  {port} = 1'b{value};")
        elif value == "P":
            if port not in inputs:
                fail(f"{port} is free in capture but not in capture_inputs")
            lines.append(f"  {port} = value[{inputs.index(port)}];")
        else:
            fail(f"capture value {value} of {port} is not 0, 1 or P")
    lines.append("endtask\n")
    lines.append("task automatic set_scan_in(int chain, logic value);")
    lines.append("  case (chain)")
    for index, words in enumerate(chains):
        lines.append(f"    {index}: {words[1]} = value;")
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("endtask\n")
    lines.append("function automatic logic scan_out(int chain);")
    lines.append("  case (chain)")
    for index, words in enumerate(chains):
        lines.append(f"    {index}: return {words[2]};")
    lines.append("    default: return 1'bx;")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(os.path.join(out, "replay_pins.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # STIMULUS
    # Bit c of each word is shift cycle c, so the strings are written reversed.
    with open(os.path.join(out, "load.mem"), "w") as load, open(os.path.join(out, "unload.mem"), "w") as unload, \
            open(os.path.join(out, "capture.mem"), "w") as procedures:
        for pattern in patterns:
            if pattern["procedure"] not in PROCEDURES:
                fail(f"pattern {pattern['index']}: unknown procedure {pattern['procedure']}")
            for chain in range(len(chains)):
                for kind, handle in (("load", load), ("unload", unload)):
                    bits = pattern[kind].get(chain)
                    if bits is None or len(bits) != cycles:
                        fail(f"pattern {pattern['index']} chain {chain}: {kind} is not {cycles} bits")
                    if kind == "load" and "X" in bits:
                        fail(f"pattern {pattern['index']} chain {chain}: load bits must be 0 or 1")
                    handle.write(bits[::-1].replace("X", "x") + "\n")
            values = pattern["inputs"] or "0" * len(inputs)
            if len(values) != len(inputs) or not re.fullmatch(r"[01]*", values):
                fail(f"pattern {pattern['index']}: inputs are not {len(inputs)} bits")
            code = format(PROCEDURES[pattern["procedure"]], "02b")
            procedures.write(code + (values[::-1] if values else "0") + "\n")
    return len(patterns), cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", type=int, default=0, help="replay only the first N patterns")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    args.netlist, args.patterns, args.out = (os.path.abspath(path) for path in (args.netlist, args.patterns, args.out))

    simrun.need_files(NAME, [args.netlist, args.patterns])
    os.makedirs(args.out, exist_ok=True)
    try:
        parsed, protocol, repeated = read_file(args.patterns)
    except ValueError as error:
        fail(str(error))
    check_protocol(protocol)
    count = args.first if args.first > 0 else len(parsed.patterns)
    patterns, cycles = write_inputs(args.out, parsed, protocol, repeated, count)
    print(f"replaying {patterns} of {len(parsed.patterns)} patterns, {cycles} shift cycles each")

    files = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS + simrun.SRAM_MODELS]
    files += [args.netlist, os.path.join(HERE, "replay_tb.sv")]
    file_list = os.path.join(args.out, "files.f")
    simrun.write_list(file_list, files, [args.out])
    log = os.path.join(args.out, "sim.log")
    start = time.monotonic()
    # The memories are read by relative name, so the simulator runs in the output folder.
    here = os.getcwd()
    os.chdir(args.out)
    try:
        code, lines, seconds = simrun.simulate(NAME, os.path.abspath(file_list), "replay_tb", [], os.path.abspath(log),
                                               args.timeout)
    finally:
        os.chdir(here)
    summary = [line for line in lines if line.startswith("REPLAY patterns")]
    shifted = re.search(r"shift cycles (\d+)", summary[0]).group(1) if summary else "?"
    status = simrun.verdict(NAME, code, lines, seconds, log, "REPLAY")
    wall = time.monotonic() - start
    if status == 0:
        print(f"ATPG REPLAY PASS: {patterns} patterns, {shifted} shift cycles, {wall:.0f} s")
    else:
        mismatches = [line for line in lines if line.startswith("REPLAY MISMATCH")][:5]
        print(f"ATPG REPLAY FAIL: {patterns} patterns, {shifted} shift cycles, {wall:.0f} s; first mismatches: "
              + ("; ".join(line[len('REPLAY MISMATCH '):] for line in mismatches) or "none, see the log"))
    sys.exit(status)


if __name__ == "__main__":
    main()
