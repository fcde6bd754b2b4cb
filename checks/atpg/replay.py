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
WAVEFORM = "inputs 0 strobe 5 clocks_rise 10 clocks_fall 30"
FAULT_MODELS = ("stuck_at", "transition launch_on_capture")

# CAPTURE TIMING
# Times are in ps from the start of the second capture cycle. The scan_enable tree and the tester's input drives are
# timed at 40 ns only, so every pulse edge must come at least that long after either change.
CAPTURE_START_PS = -40000
CAPTURE_END_PS = 80000
SETTLE_PS = 40000
CORE_CLOCK = "core_clk"
CORE_PERIOD_PS = 8510
TOLERANCE_PS = 1

# The launch window opens 1 ps before the launch edge, and injected transition faults sample their pin there and
# 1 ps before every edge between the pulses. A VCD of the pair ends 1 ps before the capture edge. The hold is released
# 1 ns after the capture pulse has fallen, so a slow clock pin sees neither pulse (slow to rise) or one long pulse
# (slow to fall), as the generator grades a clock pin.
MARGIN_PS = 1
RELEASE_PS = 1000


def fail(message):
    print(f"ATPG REPLAY FAIL: {message}")
    sys.exit(1)


def fail_all(messages):
    for message in messages:
        print(f"ATPG REPLAY FAIL: {message}")
    sys.exit(1)


def ns(picoseconds):
    return f"{picoseconds / 1000:g}"


def pin_map(words):
    result = {}
    for word in words:
        port, _, value = word.partition("=")
        result[port] = value
    return result


def check_protocol(protocol):
    for key in ("shift_period_ns", "shift_cycles", "capture_cycles", "chain", "pins_shift", "pins_capture",
                "capture_inputs", "waveform_shift", "fault_model"):
        if key not in protocol:
            fail(f"the pattern file has no {key} line")
    if protocol["shift_period_ns"] != ["40"] or protocol["capture_cycles"] != ["3"]:
        fail("the testbench shifts at 40 ns with three capture cycles")
    if " ".join(protocol["waveform_shift"]) != WAVEFORM:
        fail(f"shift waveform {' '.join(protocol['waveform_shift'])} is not the testbench's {WAVEFORM}")
    if " ".join(protocol["fault_model"]) not in FAULT_MODELS:
        fail(f"fault_model {' '.join(protocol['fault_model'])} is none of {', '.join(FAULT_MODELS)}")


def read_file(path):
    parsed = pattern_module.read_patterns(path)
    chains = [words for key, words, _ in parsed.entries if key == "chain"]
    return parsed, chains


# CAPTURE PROCEDURES
class Capture:
    def __init__(self, waveform, procedures, windows):
        self.waveform = waveform
        self.procedures = procedures
        self.windows = windows


def read_capture(parsed):
    """The capture waveform and the procedures, in file order, or every broken line and timing rule at once."""
    problems = []
    waveforms = [(words, where) for key, words, where in parsed.entries if key == "waveform_capture"]
    if len(waveforms) != 1:
        fail(f"the pattern file has {len(waveforms)} waveform_capture lines, the testbench needs exactly one")
    try:
        waveform = pattern_module.parse_capture_waveform(*waveforms[0])
    except ValueError as error:
        fail(str(error))
    for key, value in waveform.items():
        if not CAPTURE_START_PS <= value < CAPTURE_END_PS:
            problems.append(f"waveform_capture: {key} at {ns(value)} ns lies outside the three capture cycles "
                            f"({ns(CAPTURE_START_PS)} to {ns(CAPTURE_END_PS)} ns)")
    if waveform["scan_enable_fall"] >= waveform["scan_enable_rise"]:
        problems.append(f"waveform_capture: scan_enable falls at {ns(waveform['scan_enable_fall'])} ns, not before "
                        f"it rises at {ns(waveform['scan_enable_rise'])} ns")

    procedures = {}
    for key, words, where in parsed.entries:
        if key != "procedure":
            continue
        try:
            procedure = pattern_module.parse_procedure(words, where)
        except ValueError as error:
            fail(str(error))
        if procedure.name in procedures:
            fail(f"{where}: procedure {procedure.name} is given twice")
        if procedure.name == "none" and procedure.pin is not None:
            fail(f"{where}: the procedure none must have no pulses")
        if procedure.name != "none" and procedure.pin is None:
            fail(f"{where}: procedure {procedure.name} has no pulses")
        procedures[procedure.name] = procedure
    if not [name for name in procedures if name != "none"]:
        fail("the pattern file has no capture procedure line")

    launch_capture = parsed.protocol.get("launch_capture_ns")
    spacing = None
    if launch_capture is not None:
        try:
            if len(launch_capture) != 1:
                raise ValueError(f"launch_capture_ns needs one value, not {' '.join(launch_capture)!r}")
            spacing = pattern_module.read_ns(launch_capture[0], "launch_capture_ns")
        except ValueError as error:
            fail(str(error))
        if abs(spacing - CORE_PERIOD_PS) > TOLERANCE_PS:
            problems.append(f"launch_capture_ns {ns(spacing)} is not the core clock period {ns(CORE_PERIOD_PS)}")

    capture_pins = pin_map(parsed.protocol["pins_capture"])
    windows = {}
    launching = set()
    for procedure in procedures.values():
        if procedure.pin is None:
            continue
        problems += check_procedure(procedure, waveform, capture_pins)
        rises = [time for kind, time in procedure.edges if kind == "rise"]
        if procedure.name == "loc" or len(rises) > 1:
            launching.add(procedure.name)
            if procedure.pin != CORE_CLOCK:
                problems.append(f"procedure {procedure.name} pulses {procedure.pin} more than once, only "
                                f"{CORE_CLOCK} launches and captures at speed")
                continue
            if len(rises) != 2:
                problems.append(f"procedure {procedure.name}: {len(rises)} rising edges of {CORE_CLOCK}, a "
                                "launch-on-capture procedure has exactly two")
                continue
            if spacing is None:
                problems.append(f"procedure {procedure.name} launches and captures, but the file has no "
                                "launch_capture_ns line")
                continue
            apart = rises[1] - rises[0]
            if abs(apart - spacing) > TOLERANCE_PS:
                problems.append(f"procedure {procedure.name}: launch and capture edges are {ns(apart)} ns apart, "
                                f"launch_capture_ns is {ns(spacing)}")
            windows[procedure.name] = (rises[0], rises[1])

    model = " ".join(parsed.protocol["fault_model"])
    used = {}
    for pattern in parsed.patterns:
        used.setdefault(pattern["procedure"], pattern["index"])
    for name, index in used.items():
        if name not in procedures:
            problems.append(f"pattern {index}: procedure {name} has no procedure line")
        elif model != "stuck_at" and name != "none" and name not in launching:
            problems.append(f"pattern {index}: procedure {name} is not a launch-on-capture procedure, which a "
                            f"{model} file needs")
    if problems:
        fail_all(problems)
    return Capture(waveform, procedures, windows)


def check_procedure(procedure, waveform, capture_pins):
    name = procedure.name
    rest = capture_pins.get(procedure.pin)
    if rest not in ("0", "1"):
        return [f"procedure {name} pulses {procedure.pin}, which pins_capture does not hold at 0 or 1"]
    problems = []
    times = [time for _, time in procedure.edges]
    if any(later <= earlier for earlier, later in zip(times, times[1:])):
        problems.append(f"procedure {name}: the edge times of {procedure.pin} do not increase")
    first = "rise" if rest == "0" else "fall"
    expected = [first if index % 2 == 0 else ("fall" if first == "rise" else "rise")
                for index in range(len(procedure.edges))]
    if [kind for kind, _ in procedure.edges] != expected or len(procedure.edges) % 2:
        problems.append(f"procedure {name}: the edges of {procedure.pin} must alternate, starting with {first} "
                        f"from its capture value {rest} and ending back at it")
    fall, rise, inputs = waveform["scan_enable_fall"], waveform["scan_enable_rise"], waveform["inputs"]
    count = len(procedure.edges)
    early = [(kind, time) for kind, time in procedure.edges if time - fall < SETTLE_PS]
    if early:
        kind, time = early[0]
        problems.append(f"procedure {name}: {len(early)} of {count} edges less than {ns(SETTLE_PS)} ns after the "
                        f"scan_enable fall at {ns(fall)} ns, the first {kind} {ns(time)} ns is {ns(time - fall)} ns "
                        "after it")
    late = [(kind, time) for kind, time in procedure.edges if time >= rise]
    if late:
        kind, time = late[0]
        problems.append(f"procedure {name}: {len(late)} of {count} edges not before the scan_enable rise at "
                        f"{ns(rise)} ns, the first {kind} {ns(time)} ns")
    unsettled = [(kind, time) for kind, time in procedure.edges if time - inputs < SETTLE_PS]
    if unsettled:
        kind, time = unsettled[0]
        problems.append(f"procedure {name}: {len(unsettled)} of {count} edges less than {ns(SETTLE_PS)} ns after "
                        f"the inputs change at {ns(inputs)} ns, the first {kind} {ns(time)} ns")
    return problems


def capture_task(capture, codes, shift, capture_pins):
    """The capture cycles of every procedure as one task with its delays in ns, from the end of the last shift cycle
    to the start of the next."""
    waveform = capture.waveform
    lines = ["task automatic capture_procedure(int pattern, int procedure, logic [INPUTS - 1:0] value);",
             "  case (procedure)"]
    for name, code in codes.items():
        if name == "none":
            continue
        procedure = capture.procedures[name]
        events = [(waveform["scan_enable_fall"], 0, f"scan_enable = 1'b{capture_pins['scan_enable']};"),
                  (waveform["inputs"], 1, "capture_pins(value);"),
                  (waveform["scan_enable_rise"], 4, f"scan_enable = 1'b{shift['scan_enable']};"),
                  (waveform["scan_enable_rise"], 4, "shift_pins();")]
        for kind, time in procedure.edges:
            events.append((time, 2, f"{procedure.pin} = 1'b{1 if kind == 'rise' else 0};"))
        if name in capture.windows:
            launch, edge = capture.windows[name]
            events.append((launch - MARGIN_PS, 3, "launch_window_open(pattern);"))
            for _, time in procedure.edges:
                if launch < time < edge:
                    events.append((time - MARGIN_PS, 3, "launch_window_sample();"))
            events.append((edge - MARGIN_PS, 3, "launch_window_end(pattern);"))
            after = min(time for _, time in procedure.edges if time > edge)
            events.append((min(after + RELEASE_PS, waveform["scan_enable_rise"]), 3, "launch_window_close();"))
        events.sort(key=lambda event: event[:2])
        lines.append(f"    {code}: begin  // {name}")
        now = CAPTURE_START_PS
        for time, _, statement in events:
            if time > now:
                lines.append(f"      #{(time - now) / 1000:.3f};")
                now = time
            lines.append(f"      {statement}")
        lines.append(f"      #{(CAPTURE_END_PS - now) / 1000:.3f};")
        lines.append("    end")
    lines += ["    default: $fatal(1, \"pattern %0d: no capture procedure %0d\", pattern, procedure);", "  endcase",
              "endtask"]
    return lines


def write_inputs(out, parsed, protocol, chains, capture, count, vcd):
    cycles = int(protocol["shift_cycles"][0])
    chains = sorted(chains, key=lambda words: int(words[0]))
    if [int(words[0]) for words in chains] != list(range(len(chains))):
        fail("chains must be numbered 0 .. n-1")
    shift = pin_map(protocol["pins_shift"])
    capture_values = pin_map(protocol["pins_capture"])
    if shift.get("scan_enable") != "1" or capture_values.get("scan_enable") != "0":
        fail("scan_enable must be 1 in pins_shift and 0 in pins_capture")
    inputs = protocol["capture_inputs"]
    patterns = parsed.patterns[:count]
    if not patterns:
        fail("no patterns to replay")
    codes = {"none": 0}
    for name in capture.procedures:
        if name != "none":
            codes[name] = len(codes)
    bits = max(1, (len(codes) - 1).bit_length())

    # PIN MAPPING
    # scan_enable is left out of the pin tasks, since the capture waveform gives it times of its own.
    lines = [f"localparam int PATTERNS = {len(patterns)};", f"localparam int CYCLES = {cycles};",
             f"localparam int CHAINS = {len(chains)};", f"localparam int INPUTS = {max(len(inputs), 1)};",
             f"localparam int PROCEDURE_BITS = {bits};",
             f"localparam int VCD_PATTERN = {vcd[1] if vcd else -1};",
             f"localparam string VCD_FILE = \"{vcd[0] if vcd else ''}\";", ""]
    lines.append("task automatic shift_pins();")
    for port, value in shift.items():
        if port == "scan_enable":
            continue
        if value in ("0", "1"):
            lines.append(f"  {port} = 1'b{value};")
        elif value not in ("C", "S"):
            fail(f"shift value {value} of {port} is not 0, 1, C or S")
    lines.append("endtask\n")
    lines.append("task automatic capture_pins(input logic [INPUTS - 1:0] value);")
    for port, value in capture_values.items():
        if port == "scan_enable":
            continue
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
    lines.append("endfunction\n")
    lines += capture_task(capture, codes, shift, capture_values)
    with open(os.path.join(out, "replay_pins.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # STIMULUS
    # Bit c of each word is shift cycle c, so the strings are written reversed.
    with open(os.path.join(out, "load.mem"), "w") as load, open(os.path.join(out, "unload.mem"), "w") as unload, \
            open(os.path.join(out, "capture.mem"), "w") as procedures:
        for pattern in patterns:
            for chain in range(len(chains)):
                for kind, handle in (("load", load), ("unload", unload)):
                    bits_text = pattern[kind].get(chain)
                    if bits_text is None or len(bits_text) != cycles:
                        fail(f"pattern {pattern['index']} chain {chain}: {kind} is not {cycles} bits")
                    if kind == "load" and "X" in bits_text:
                        fail(f"pattern {pattern['index']} chain {chain}: load bits must be 0 or 1")
                    handle.write(bits_text[::-1].replace("X", "x") + "\n")
            values = pattern["inputs"] or "0" * len(inputs)
            if len(values) != len(inputs) or not re.fullmatch(r"[01]*", values):
                fail(f"pattern {pattern['index']}: inputs are not {len(inputs)} bits")
            code = format(codes[pattern["procedure"]], f"0{bits}b")
            procedures.write(code + (values[::-1] if values else "0") + "\n")
    return len(patterns), cycles


def move_capture(parsed, spacing):
    """A copy of the launch-on-capture procedures with the capture edge spacing ps after the launch edge and each
    pulse high for half the spacing, for a timed replay off the core period. The file itself has been checked."""
    global CORE_PERIOD_PS
    CORE_PERIOD_PS = spacing
    entries = []
    for key, words, where in parsed.entries:
        if key == "launch_capture_ns":
            words = [ns(spacing)]
            parsed.protocol[key] = words
        if key == "procedure" and len(words) == 10 and words[1] == CORE_CLOCK:
            launch = pattern_module.read_ns(words[3], where)
            words = [words[0], words[1], "rise", ns(launch), "fall", ns(launch + spacing // 2), "rise",
                     ns(launch + spacing), "fall", ns(launch + spacing + spacing // 2)]
            print("procedure moved: " + " ".join(words))
        entries.append((key, words, where))
    parsed.entries = entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", type=int, default=0, help="replay only the first N patterns")
    parser.add_argument("--vcd", help="dump the launch-to-capture window of one pattern into this VCD file")
    parser.add_argument("--vcd-pattern", type=int, help="the pattern whose window --vcd dumps; patterns 0 to it "
                        "are replayed and the run stops before its capture edge")
    parser.add_argument("--launch-capture-ns", type=float, help="after the file's checks, move the capture edge of "
                        "its launch-on-capture procedures to this time after the launch edge")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    args.netlist, args.patterns, args.out = (os.path.abspath(path) for path in (args.netlist, args.patterns, args.out))
    if (args.vcd is None) != (args.vcd_pattern is None):
        fail("--vcd and --vcd-pattern go together")
    if args.vcd and args.first:
        fail("--first and --vcd-pattern both set the patterns replayed")

    simrun.need_files(NAME, [args.netlist, args.patterns])
    os.makedirs(args.out, exist_ok=True)
    try:
        parsed, chains = read_file(args.patterns)
    except ValueError as error:
        fail(str(error))
    check_protocol(parsed.protocol)
    capture = read_capture(parsed)
    if args.launch_capture_ns:
        move_capture(parsed, round(args.launch_capture_ns * 1000))
        capture = read_capture(parsed)
    count = args.first if args.first > 0 else len(parsed.patterns)
    vcd = None
    if args.vcd:
        args.vcd = os.path.abspath(args.vcd)
        if not 0 <= args.vcd_pattern < len(parsed.patterns):
            fail(f"--vcd-pattern {args.vcd_pattern} is not a pattern of the file")
        if parsed.patterns[args.vcd_pattern]["procedure"] not in capture.windows:
            fail(f"pattern {args.vcd_pattern} has no launch and capture edges to dump")
        vcd = (args.vcd, args.vcd_pattern)
        count = args.vcd_pattern + 1
    patterns, cycles = write_inputs(args.out, parsed, parsed.protocol, chains, capture, count, vcd)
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
    window = [line for line in lines if line.startswith("REPLAY VCD")]
    other = None
    if vcd and not (window and os.path.isfile(args.vcd) and os.path.getsize(args.vcd) > 0):
        other = f"no VCD window of pattern {args.vcd_pattern} was written to {args.vcd}"
    status = simrun.verdict(NAME, code, lines, seconds, log, "REPLAY", other)
    wall = time.monotonic() - start
    if status == 0:
        print(f"ATPG REPLAY PASS: {patterns} patterns, {shifted} shift cycles, {wall:.0f} s"
              + (f"; VCD {args.vcd}, unload of pattern {args.vcd_pattern} not compared" if vcd else ""))
    else:
        mismatches = [line for line in lines if line.startswith("REPLAY MISMATCH")][:5]
        print(f"ATPG REPLAY FAIL: {patterns} patterns, {shifted} shift cycles, {wall:.0f} s; first mismatches: "
              + ("; ".join(line[len('REPLAY MISMATCH '):] for line in mismatches) or "none, see the log"))
    sys.exit(status)


if __name__ == "__main__":
    main()
