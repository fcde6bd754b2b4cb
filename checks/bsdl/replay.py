import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import simrun
import bsdl_reader

NAME = "BSDL replay"

# TAP STATES
TRANSITIONS = {
    "TLR": ("RTI", "TLR"), "RTI": ("RTI", "SELECT_DR"), "SELECT_DR": ("CAPTURE_DR", "SELECT_IR"),
    "CAPTURE_DR": ("SHIFT_DR", "EXIT1_DR"), "SHIFT_DR": ("SHIFT_DR", "EXIT1_DR"), "EXIT1_DR": ("PAUSE_DR", "UPDATE_DR"),
    "PAUSE_DR": ("PAUSE_DR", "EXIT2_DR"), "EXIT2_DR": ("SHIFT_DR", "UPDATE_DR"), "UPDATE_DR": ("RTI", "SELECT_DR"),
    "SELECT_IR": ("CAPTURE_IR", "TLR"), "CAPTURE_IR": ("SHIFT_IR", "EXIT1_IR"), "SHIFT_IR": ("SHIFT_IR", "EXIT1_IR"),
    "EXIT1_IR": ("PAUSE_IR", "UPDATE_IR"), "PAUSE_IR": ("PAUSE_IR", "EXIT2_IR"), "EXIT2_IR": ("SHIFT_IR", "UPDATE_IR"),
    "UPDATE_IR": ("RTI", "SELECT_DR"),
}

# TESTER CYCLE
# TCK falls at the start of a cycle and rises in its middle. Inputs change 10 ns after the fall, and tdo and the
# outputs are strobed 45 ns after it, which leaves the 40% of the period that the boundary pins are specified for.
INPUT_NS = 10
STROBE_NS = 45
RISE_NS = 50


def fail(message):
    print(f"BSDL REPLAY FAIL: {message}")
    sys.exit(1)


class Cycle:
    __slots__ = ("tms", "tdi", "trst", "pins", "tdo", "outputs", "step", "scan", "bit", "instruction")

    def __init__(self, tms, tdi, trst, pins, step):
        self.tms = tms
        self.tdi = tdi
        self.trst = trst
        self.pins = dict(pins)
        self.step = step
        self.tdo = "X"
        self.outputs = {}
        self.scan = None                 # DR scan number and the bit strobed, in Shift-DR
        self.bit = None
        self.instruction = None          # code in force at the strobe


# DEVICE MODEL
# An IEEE 1149.1 device as the BSDL describes it. It gives the expected tdo and output pins of every cycle, and
# knows nothing of the netlist but the port names.
class Device:
    def __init__(self, description, hold, core_outputs):
        self.description = description
        self.length = description.instruction_length
        self.cells = description.cells
        for name in ("EXTEST", "SAMPLE", "PRELOAD", "BYPASS"):
            description.code(name)
        self.extest = set(description.opcodes["EXTEST"])
        self.boundary = set(description.opcodes["SAMPLE"]) | set(description.opcodes["PRELOAD"]) | self.extest
        self.idcode = set(description.opcodes.get("IDCODE", []))
        if description.idcode and not self.idcode:
            raise bsdl_reader.BsdlError("IDCODE_REGISTER without an IDCODE instruction")
        for instruction, codes in description.opcodes.items():
            if instruction not in ("EXTEST", "SAMPLE", "PRELOAD") and set(codes) & self.boundary:
                raise bsdl_reader.BsdlError(f"{instruction} shares a code with a boundary-register instruction")
        self.reset_instruction = description.code("IDCODE") if description.idcode else description.code("BYPASS")
        self.hold = hold
        self.core_outputs = core_outputs

        self.state = "TLR"
        self.instruction = self.reset_instruction
        self.ir = ["X"] * self.length
        self.dr = []
        self.tdo = "Z"
        self.latches = {cell.pin: "X" for cell in self.cells if cell.function == "output2"}
        self.started = False
        self.scans = 0
        self.shifted = 0

    def register(self):
        """Length and capture bits of the register that the instruction selects, bit 0 nearest tdo."""
        code = self.instruction
        if code in self.boundary:
            return None
        if code in self.idcode:
            return [int(bit) for bit in reversed(self.description.idcode)]
        for instruction, (_, length) in self.description.register_access.items():
            if code in self.description.opcodes.get(instruction, []):
                return ["X"] * length
        return [0]

    def system(self, pin, pins):
        if all(pins.get(port) == value for port, value in self.hold.items()):
            return self.core_outputs.get(pin, "X")
        return "X"

    def capture_boundary(self, pins):
        bits = []
        for cell in self.cells:
            bits.append(pins[cell.pin] if cell.function in ("input", "clock") else self.system(cell.pin, pins))
        return bits

    def apply(self, cycle):
        # falling edge
        if self.started:
            if self.state in ("SHIFT_IR", "SHIFT_DR"):
                self.tdo = (self.ir if self.state == "SHIFT_IR" else self.dr)[0]
                if self.state == "SHIFT_DR":
                    cycle.scan, cycle.bit = self.scans, self.shifted
            else:
                self.tdo = "Z"
            if self.state == "UPDATE_IR":
                self.instruction = "".join(str(bit) for bit in reversed(self.ir))
            elif self.state == "TLR":
                self.instruction = self.reset_instruction
            elif self.state == "UPDATE_DR" and self.instruction in self.boundary:
                for cell in self.cells:
                    if cell.pin in self.latches:
                        self.latches[cell.pin] = self.dr[cell.number]
        self.started = True

        # inputs
        if not cycle.trst:
            self.state = "TLR"
            self.instruction = self.reset_instruction
            self.tdo = "Z"
            cycle.scan = cycle.bit = None

        # strobe
        cycle.instruction = self.instruction
        cycle.tdo = str(self.tdo)
        for pin in self.latches:
            value = self.latches[pin] if self.instruction in self.extest else self.system(pin, cycle.pins)
            cycle.outputs[pin] = str(value)

        # rising edge
        if not cycle.trst:
            return
        if self.state == "CAPTURE_IR":
            self.ir = [int(bit) for bit in reversed(self.description.instruction_capture)]
        elif self.state == "SHIFT_IR":
            self.ir = self.ir[1:] + [cycle.tdi]
        elif self.state == "CAPTURE_DR":
            capture = self.register()
            self.dr = self.capture_boundary(cycle.pins) if capture is None else capture
            self.scans += 1
            self.shifted = 0
        elif self.state == "SHIFT_DR":
            self.dr = self.dr[1:] + [cycle.tdi]
            self.shifted += 1
        self.state = TRANSITIONS[self.state][cycle.tms]


# SEQUENCE
class Sequence:
    def __init__(self, device, inputs, hold):
        self.device = device
        self.inputs = inputs
        self.hold_pins = {pin: hold.get(pin, 0) for pin in inputs}
        self.pins = dict(self.hold_pins)
        self.cycles = []
        self.steps = []                  # name, description, first cycle
        self.step_name = None

    def step(self, name, description):
        self.steps.append((name, description, len(self.cycles)))
        self.step_name = name

    def clock(self, tms, tdi=0, trst=1):
        cycle = Cycle(tms, tdi, trst, self.pins, self.step_name)
        self.device.apply(cycle)
        self.cycles.append(cycle)

    def idle(self, count=1):
        for _ in range(count):
            self.clock(0)

    def ir_scan(self, code):
        for tms in (1, 1, 0, 0):
            self.clock(tms)
        bits = [int(bit) for bit in reversed(code)]
        for index, bit in enumerate(bits):
            self.clock(int(index == len(bits) - 1), bit)
        self.clock(1)
        self.clock(0)

    def dr_scan(self, bits):
        for tms in (1, 0, 0):
            self.clock(tms)
        for index, bit in enumerate(bits):
            self.clock(int(index == len(bits) - 1), bit)
        self.clock(1)
        self.clock(0)
        return self.device.scans


MARKER = [1, 0, 1, 1, 0, 0, 1, 0]


def build(description, hold, core_outputs):
    device = Device(description, hold, core_outputs)
    tap = description.tap
    special = set(tap.values()) | set(description.compliance)
    inputs = [pin for pin in description.bits("in") if pin not in special]
    sequence = Sequence(device, inputs, hold)
    length = description.boundary_length
    cells = description.cells
    observed = [cell for cell in cells if cell.function in ("input", "clock")]
    driven = [cell for cell in cells if cell.function == "output2"]
    scans = {}

    def code(name):
        return description.code(name)

    # TAP RESET
    sequence.step("reset_trst", "trst_n low with tms high: tdo released, outputs from the core held in reset")
    for _ in range(3):
        sequence.clock(1, trst=0)
    for _ in range(3):
        sequence.clock(1)
    sequence.idle()

    sequence.step("idcode_after_reset", "the first DR scan after the reset reads IDCODE, then the bits shifted in")
    sequence.dr_scan(MARKER + [0] * 32)

    sequence.step("idcode", "IDCODE loaded: IR capture, then the 32-bit IDCODE and the bits shifted in")
    sequence.ir_scan(code("IDCODE"))
    sequence.dr_scan(MARKER + [0] * 32)

    for bypass in description.opcodes["BYPASS"]:
        sequence.step(f"bypass_{bypass}", f"BYPASS code {bypass}: one bit that captures 0")
        sequence.ir_scan(bypass)
        sequence.dr_scan(MARKER)

    sequence.step("reset_trst_in_shift", "trst_n low in Shift-DR of BYPASS with tms low: tdo released at once, "
                                         "then IDCODE")
    for tms in (1, 0, 0, 0):
        sequence.clock(tms, 1)
    for _ in range(2):
        sequence.clock(0, trst=0)
    sequence.idle(4)
    sequence.dr_scan(MARKER + [0] * 32)

    sequence.step("reset_tms", "five cycles of tms high from Shift-DR of BYPASS reach Test-Logic-Reset, then IDCODE")
    sequence.ir_scan(code("BYPASS"))
    for tms in (1, 0, 0, 0):
        sequence.clock(tms, 1)
    for _ in range(5):
        sequence.clock(1)
    sequence.idle()
    sequence.dr_scan(MARKER + [0] * 32)

    for instruction, (register, bits) in sorted(description.register_access.items()):
        sequence.step(f"length_{instruction.lower()}", f"{instruction} selects {register}, {bits} bits, left at 0")
        sequence.ir_scan(code(instruction))
        scans[f"length {register}"] = (sequence.dr_scan(MARKER + [0] * bits), bits)

    # FLUSH
    flush = [[index % 2 for index in range(length)], [(index // 2) % 2 for index in range(length)],
             [0] * length, [1] * length]
    sequence.step("flush", "SAMPLE: capture of the held pins, then 0101, 0011, all 0 and all 1 through the "
                           f"{length}-bit boundary register")
    sequence.ir_scan(code("SAMPLE"))
    scans["flush"] = sequence.dr_scan(sum(flush, []) + [0] * length)

    # EXTEST
    # Each pin gets the code of its cell number plus one, bit by bit, true and complement, so every pin is seen at 0
    # and 1 and no two pins share a sequence. After the last pattern every output holds the complement of the
    # core's value.
    patterns = []
    width = max(1, len(cells).bit_length())
    for bit in range(width):
        for complement in (0, 1):
            patterns.append(lambda cell, bit=bit, complement=complement: ((cell.number + 1) >> bit & 1) ^ complement)
    final = {cell.pin: 1 - int(core_outputs.get(cell.pin, 0)) for cell in driven}

    def update_bits(pattern):
        bits = [0] * length
        for cell in driven:
            bits[cell.number] = pattern(cell) if callable(pattern) else pattern[cell.pin]
        return bits

    sequence.step("preload", "PRELOAD of the first output pattern, outputs still from the core")
    sequence.ir_scan(code("PRELOAD"))
    sequence.dr_scan(update_bits(patterns[0]))

    sequence.step("extest", "EXTEST loaded: the outputs take the preloaded values after Update-IR")
    sequence.ir_scan(code("EXTEST"))
    scans["extest"] = []
    for index, pattern in enumerate(patterns):
        sequence.step(f"extest_{index}", f"EXTEST pattern {index}: inputs driven and captured, outputs updated")
        sequence.pins = dict(sequence.pins)
        for cell in observed:
            sequence.pins[cell.pin] = pattern(cell)
        following = patterns[index + 1] if index + 1 < len(patterns) else final
        scans["extest"].append(sequence.dr_scan(update_bits(following)))

    # INSTRUCTION CHANGES AFTER EXTEST
    # The core is held, so its outputs are known, while the update flops hold their complement. Each instruction
    # loaded after EXTEST must hand the outputs back to the core at its Update-IR.
    sequence.step("extest_held", "EXTEST with the core held: the output cells capture the core's values while the "
                                 "pins keep the update values")
    sequence.pins = dict(sequence.hold_pins)
    sequence.dr_scan(update_bits(final))
    others = [name for name in ("BYPASS", "IDCODE", "SAMPLE", "PRELOAD") if name in description.opcodes]
    others += sorted(description.register_access)
    for name in others:
        sequence.step(f"after_extest_{name.lower()}", f"{name} after EXTEST: the outputs follow the core, then "
                                                       "EXTEST again")
        sequence.ir_scan(code(name))
        sequence.idle()
        sequence.ir_scan(code("EXTEST"))
        sequence.idle()
    sequence.step("after_extest_reset", "Test-Logic-Reset after EXTEST by tms: the outputs follow the core")
    for _ in range(5):
        sequence.clock(1)
    sequence.idle(2)
    sequence.step("after_extest_trst", "trst_n low after EXTEST: the outputs follow the core at once")
    sequence.ir_scan(code("EXTEST"))
    sequence.idle()
    for _ in range(2):
        sequence.clock(1, trst=0)
    for _ in range(3):
        sequence.clock(1)
    return sequence, scans, patterns


# FILES
def write_patterns(path, description, sequence, netlist, bsdl, hold):
    inputs = sequence.inputs
    outputs = list(sequence.device.latches)
    tck_ns = 1e9 / description.tck_max_hz
    lines = [
        f"# Boundary-scan test of {description.entity}, written by checks/bsdl/replay.py from {os.path.basename(bsdl)} "
        f"alone and replayed on the netlist {netlist}.",
        "# A cycle line gives tms, tdi, trst_n, the expected tdo, the value driven on each pin of 'inputs' and the value "
        "expected on each pin of 'outputs'.",
        "# tdo: 0 or 1 driven, Z released (1 through the board's pull-up), X not compared. Outputs: 0, 1 or X (not "
        "compared).",
        "# The hold pins keep the core in reset, with every other input at 0, wherever the core's outputs are expected.",
        f"design {description.entity}",
        f"tck_period_ns {tck_ns:g}",
        f"waveform tck_fall 0 inputs {INPUT_NS} strobe {STROBE_NS} tck_rise {RISE_NS}",
        "fixed " + " ".join(f"{port}={value}" for port, value in description.compliance.items()),
        "hold " + " ".join(f"{pin}={value}" for pin, value in hold.items()),
        "inputs " + " ".join(inputs),
        "outputs " + " ".join(outputs),
        f"cycles {len(sequence.cycles)}",
    ]
    starts = {first: (name, text) for name, text, first in sequence.steps}
    for index, cycle in enumerate(sequence.cycles):
        if index in starts:
            name, text = starts[index]
            lines.append(f"# {text}")
            lines.append(f"step {name}")
        lines.append(f"cycle {cycle.tms} {cycle.tdi} {cycle.trst} {cycle.tdo} "
                     + "".join(str(cycle.pins[pin]) for pin in inputs) + " "
                     + "".join(cycle.outputs[pin] for pin in outputs))
    lines.append("finish")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_testbench(path, description, sequence, patterns_path, results_path):
    inputs = sequence.inputs
    outputs = list(sequence.device.latches)
    tap = description.tap
    declarations = []
    connections = []
    for name, mode, indices in description.ports:
        if mode == "linkage":
            continue
        width = f"[{max(indices)}:0] " if indices is not None else ""
        if name == tap["TAP_SCAN_OUT"]:
            declarations.append(f"  wire {name}_pin;")
            connections.append(f"    .{name} ({name}_pin)")
            continue
        kind = "logic" if mode == "in" else "wire"
        declarations.append(f"  {kind} {width}{name};")
        connections.append(f"    .{name} ({name})")
    drive = [f"      {pin} = inputs[{index}] == \"1\";" for index, pin in enumerate(inputs)]
    fixed = [f"    {port} = 1'b{value};" for port, value in description.compliance.items()]
    checks = [f"      check_output(\"{pin}\", expected_outputs[{index}], {pin});" for index, pin in enumerate(outputs)]
    record = " ".join("%b" for _ in outputs)
    tdo = tap["TAP_SCAN_OUT"]
    text = f"""`timescale 1ns/1ps

module bsdl_replay_tb;

  // PINS
{chr(10).join(declarations)}

  // The board pulls tdo up, so a released tdo reads 1 there.
  wire {tdo}_board = ({tdo}_pin === 1'bz) ? 1'b1 : {tdo}_pin;

  {description.entity} dut (
{("," + chr(10)).join(connections)}
  );

  // REPLAY
  int mismatches = 0;
  int cycles = 0;

  task automatic report(input string what, input string expected, input logic actual);
    mismatches++;
    if (mismatches <= 20)
      $display("BSDL MISMATCH cycle %0d %s expected %s read %b", cycles, what, expected, actual);
  endtask

  task automatic check_output(input string pin, input byte expected, input logic actual);
    if ((expected == "0" || expected == "1") && actual !== (expected == "1"))
      report(pin, $sformatf("%c", expected), actual);
  endtask

  initial begin
    int patterns;
    int results;
    string line;
    string tdo_expected;
    string inputs;
    string expected_outputs;
    int tms_value;
    int tdi_value;
    int trst_value;

{chr(10).join(fixed)}
    {tap["TAP_SCAN_CLOCK"]} = 1'b0;
    patterns = $fopen("{os.path.abspath(patterns_path)}", "r");
    results = $fopen("{os.path.abspath(results_path)}", "w");
    if (patterns == 0 || results == 0) begin
      $display("BSDL TB FAIL: cannot open the pattern or result file");
      $finish;
    end
    while ($fgets(line, patterns) > 0) begin
      if (line.len() < 6 || line.substr(0, 5) != "cycle ")
        continue;
      if ($sscanf(line, "cycle %d %d %d %s %s %s", tms_value, tdi_value, trst_value, tdo_expected, inputs,
                  expected_outputs) != 6 || inputs.len() != {len(inputs)} || expected_outputs.len() != {len(outputs)}) begin
        $display("BSDL TB FAIL: cannot read cycle %0d: %s", cycles, line);
        $finish;
      end

      if (cycles > 0)
        {tap["TAP_SCAN_CLOCK"]} = 1'b0;
      #{INPUT_NS};
      {tap["TAP_SCAN_MODE"]} = tms_value[0];
      {tap["TAP_SCAN_IN"]} = tdi_value[0];
      {tap["TAP_SCAN_RESET"]} = trst_value[0];
{chr(10).join(drive)}

      #{STROBE_NS - INPUT_NS};
      if (tdo_expected == "Z") begin
        if ({tdo}_pin !== 1'bz || {tdo}_board !== 1'b1)
          report("{tdo} (released)", "Z", {tdo}_pin);
      end else if (tdo_expected == "0" || tdo_expected == "1") begin
        if ({tdo}_pin !== (tdo_expected == "1"))
          report("{tdo}", tdo_expected, {tdo}_pin);
      end
{chr(10).join(checks)}
      $fdisplay(results, "%0d %b {record}", cycles, {tdo}_pin{"".join(", " + pin for pin in outputs)});

      #{RISE_NS - STROBE_NS};
      {tap["TAP_SCAN_CLOCK"]} = 1'b1;
      #{RISE_NS};
      cycles++;
    end
    $fclose(results);
    $display("BSDL TB DONE cycles %0d mismatches %0d", cycles, mismatches);
    $finish;
  end

endmodule
"""
    with open(path, "w") as out:
        out.write(text)


# DIAGNOSIS
def read_results(path, count, outputs):
    actual = []
    if not os.path.isfile(path):
        return actual
    with open(path) as results:
        for line in results:
            fields = line.split()
            if len(fields) != 2 + len(outputs):
                break
            actual.append((fields[1], dict(zip(outputs, fields[2:]))))
    return actual[:count]


def mismatches(sequence, actual):
    found = []
    for index, (cycle, (tdo, outputs)) in enumerate(zip(sequence.cycles, actual)):
        if cycle.tdo == "Z" and tdo != "z":
            found.append((index, "tdo (released)", "Z", tdo))
        elif cycle.tdo in ("0", "1") and tdo != cycle.tdo:
            found.append((index, "tdo", cycle.tdo, tdo))
        for pin, expected in cycle.outputs.items():
            if expected in ("0", "1") and outputs[pin] != expected:
                found.append((index, pin, expected, outputs[pin]))
    return found


def scan_bits(sequence, actual, scan):
    return [actual[index][0] for index, cycle in enumerate(sequence.cycles) if cycle.scan == scan][:len(actual)]


def diagnose(description, sequence, actual, scans, patterns, first):
    notes = []
    length = description.boundary_length

    # An output that goes wrong names the instruction that the BSDL says is loaded.
    index, what, _, read = first
    if what in sequence.device.latches:
        code = sequence.cycles[index].instruction
        names = "/".join(name for name, codes in description.opcodes.items() if code in codes) or "no instruction"
        notes.append(f"output {what} read {read} with the BSDL's {names} ({code}) loaded")

    # Length of the boundary register, from where the flush patterns come out. The tail of the scan may cut the
    # patterns short for a register longer than the BSDL's, so two lengths' worth must match.
    read = "".join(scan_bits(sequence, actual, scans["flush"]))
    shifted = [cycle.tdi for cycle in sequence.cycles if cycle.scan == scans["flush"]]
    flushed = "".join(str(bit) for bit in shifted[:4 * length])
    lengths = [offset for offset in range(1, len(read) - 2 * length + 1)
               if read[offset:offset + len(flushed)] == flushed[:len(read) - offset]]
    if lengths and lengths[0] != length:
        notes.append(f"the boundary register is {lengths[0]} bits on the chip, the BSDL gives {length}")
    elif not lengths:
        notes.append("the flush patterns did not come out of the boundary register")

    # Length of each register that REGISTER_ACCESS names, from where the marker comes out of its scan. A register
    # longer than the BSDL's lets only the head of the marker out.
    for key, entry in scans.items():
        if not key.startswith("length "):
            continue
        scan, bits = entry
        read = "".join(scan_bits(sequence, actual, scan))
        marker = "".join(str(bit) for bit in MARKER)
        offsets = [offset for offset in range(1, len(read)) if read[offset:] == marker[:len(read) - offset]
                   and len(read) - offset >= 2]
        if offsets and offsets[0] != bits:
            notes.append(f"the {key[len('length '):]} register is {offsets[0]} bits on the chip, the BSDL gives {bits}")

    # Which pin each input cell captured in the EXTEST patterns.
    captured = [scan_bits(sequence, actual, scan) for scan in scans["extest"]]
    if all(len(bits) >= length for bits in captured):
        by_code = {}
        observed = [cell for cell in description.cells if cell.function in ("input", "clock")]
        for cell in observed:
            by_code.setdefault("".join(str(pattern(cell)) for pattern in patterns), []).append(cell.port)
        for cell in observed:
            code = "".join(bits[cell.number] for bits in captured)
            expected = "".join(str(pattern(cell)) for pattern in patterns)
            if code != expected:
                seen = by_code.get(code, ["no input pin"])
                notes.append(f"cell {cell.number} ({cell.port}) captured {', '.join(seen)}")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bsdl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", required=True, help="tester file to write")
    parser.add_argument("--hold", nargs="*", default=[], help="PIN=VALUE that holds the core in a known state; "
                        "every other input is 0 while it is held")
    parser.add_argument("--core-outputs", nargs="*", default=[], help="PIN=VALUE of each output while the core is "
                        "held")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for path in (args.bsdl, args.netlist):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        description = bsdl_reader.read(args.bsdl)
    except bsdl_reader.BsdlError as error:
        fail(f"cannot read {args.bsdl}: {error}")

    def settings(items, what):
        values = {}
        for item in items:
            match = re.fullmatch(r"([\w\[\]]+)=([01])", item)
            if not match:
                fail(f"{what} {item} is not PIN=0 or PIN=1")
            values[match.group(1)] = int(match.group(2))
        return values

    hold = settings(args.hold, "hold")
    core_outputs = settings(args.core_outputs, "core output")

    # CONSISTENCY
    problems = []
    numbers = [cell.number for cell in description.cells]
    if numbers != list(range(description.boundary_length)):
        problems.append(f"cells {numbers[:3]}... do not number 0 to {description.boundary_length - 1}")
    for cell in description.cells:
        if (cell.name, cell.function) not in (("BC_4", "input"), ("BC_4", "clock"), ("BC_1", "output2")):
            problems.append(f"cell {cell.number} is {cell.name} {cell.function}, which the replay does not model")
        if cell.pin not in description.pin_map:
            problems.append(f"cell {cell.number} is on {cell.port}, which has no pin")
    for name in ("TAP_SCAN_IN", "TAP_SCAN_MODE", "TAP_SCAN_OUT", "TAP_SCAN_CLOCK", "TAP_SCAN_RESET"):
        if name not in description.tap:
            problems.append(f"no {name}")
    if not description.tck_max_hz:
        problems.append("no TCK frequency")
    inputs = description.bits("in")
    for pin in list(hold) + list(core_outputs):
        if pin not in inputs + description.bits("out"):
            problems.append(f"{pin} is not a port of the BSDL")
    if problems:
        fail(f"{args.bsdl}: " + "; ".join(problems))

    try:
        sequence, scans, patterns = build(description, hold, core_outputs)
    except bsdl_reader.BsdlError as error:
        fail(f"{args.bsdl}: {error}")

    os.makedirs(args.out, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.patterns)), exist_ok=True)
    write_patterns(args.patterns, description, sequence, args.netlist, args.bsdl, hold)
    results = os.path.join(args.out, "results.txt")
    if os.path.exists(results):
        os.remove(results)
    bench = os.path.join(args.out, "bsdl_replay_tb.sv")
    write_testbench(bench, description, sequence, args.patterns, results)

    # SIMULATION
    files = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS + simrun.SRAM_MODELS]
    file_list = os.path.join(args.out, "files.f")
    simrun.write_list(file_list, files + [args.netlist, bench])
    log = os.path.join(args.out, "sim.log")
    code, lines, seconds = simrun.simulate(NAME, file_list, "bsdl_replay_tb", [], log, args.timeout)
    for line in lines:
        if line.startswith("BSDL "):
            print(line)

    count = len(sequence.cycles)
    done = [re.match(r"BSDL TB DONE cycles (\d+) mismatches (\d+)", line) for line in lines]
    done = [match for match in done if match]
    if code != 0 or not done:
        fail(f"the testbench did not finish (simulator exit {code}, log {log})")
    applied, reported = int(done[0].group(1)), int(done[0].group(2))
    if applied != count:
        fail(f"the testbench applied {applied} of the {count} cycles (log {log})")
    outputs = list(sequence.device.latches)
    actual = read_results(results, count, outputs)
    if len(actual) != count:
        fail(f"{results} holds {len(actual)} of the {count} cycles")
    found = mismatches(sequence, actual)
    if len(found) != reported:
        fail(f"the testbench reports {reported} mismatches and its result file {len(found)}")

    tester_ms = count * 1e3 / description.tck_max_hz
    summary = (f"{len(sequence.steps)} steps, {count} tester cycles, {tester_ms:.3f} ms at "
               f"{description.tck_max_hz / 1e6:g} MHz TCK")
    print(f"patterns: {args.patterns}")
    if found:
        index, what, expected, read = found[0]
        steps = sorted({sequence.cycles[item[0]].step for item in found}, key=lambda name: [
            step[0] for step in sequence.steps].index(name))
        notes = diagnose(description, sequence, actual, scans, patterns, found[0])
        for note in notes:
            print(f"diagnosis: {note}")
        fail(f"{len(found)} mismatches in {len(steps)} steps, first in step {sequence.cycles[index].step} at cycle "
             f"{index}: {what} expected {expected}, read {read}"
             + (f"; {notes[0]}" if notes else "") + f" ({summary}, log {log})")
    print(f"BSDL REPLAY PASS {os.path.basename(args.bsdl)} on {args.netlist}: {summary}, every tdo and output strobe "
          f"as the BSDL describes (simulation {seconds:.1f} s)")


if __name__ == "__main__":
    main()
