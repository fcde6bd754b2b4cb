import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import simrun

NAME = "MBIST simulation"
HERE = os.path.dirname(os.path.abspath(__file__))
CORE_MODEL = "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

WRITE = "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
WRITE_THROUGH = "dr_r<= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
DECLARATION = "reg [P_DATA_WIDTH-1:0]    dr_r;"


def faulty_model(source, out_folder, macro, address, bit, value):
    """Writes a copy of the kit's SRAM core model in which one instance has a stuck bit."""
    with open(source) as model:
        text = model.read()
    for pattern in (WRITE, WRITE_THROUGH, DECLARATION):
        if text.count(pattern) != 1:
            simrun.fail(NAME, f"the kit's SRAM model no longer has the line the fault goes into: {pattern}")
    pmt, segment = divmod(macro, 3)
    scope = f"g_pmt[{pmt}].g_segment[{segment}].u_sram.g_macro.u_macro"

    # The stuck bit is applied to every word written at the address, so reads and the write-through path both see it.
    fault = f"""{DECLARATION}
bit fault_here;

initial begin
  automatic string path = $sformatf("%m");
  automatic string scope = "{scope}";
  fault_here = 1'b0;
  for (int index = 0; index + scope.len() <= path.len(); index++)
    if (path.substr(index, index + scope.len() - 1) == scope)
      fault_here = 1'b1;
  if (fault_here)
    $display("SRAM FAULT %m: address {address} bit {bit} stuck at {value}");
end

function automatic [P_DATA_WIDTH-1:0] stuck(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
  stuck = word;
  if (fault_here && address == {address})
    stuck[{bit}] = 1'b{value};
endfunction
"""
    text = text.replace(DECLARATION, fault)
    text = text.replace(WRITE, "memory[ADDR_MUX] <= stuck(ADDR_MUX, (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));")
    text = text.replace(WRITE_THROUGH, "dr_r<= stuck(ADDR_MUX, (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));")
    os.makedirs(out_folder, exist_ok=True)
    path = os.path.join(out_folder, os.path.basename(source))
    with open(path, "w") as model:
        model.write(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("netlist", nargs="?", help="flattened gate netlist")
    view.add_argument("--rtl", nargs="+", help="RTL files, the package first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", type=int, default=1, help="memory tests after one reset, each ended through the TAP")
    parser.add_argument("--fault", help="MACRO:ADDRESS:BIT:VALUE, macro 3p + s")
    parser.add_argument("--expect", choices=["pass", "fault"], default="pass")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--sequence", help="replay the tester's sequence and write PREFIX_operations.tsv and "
                        "PREFIX_vectors.tsv")
    parser.add_argument("--wait", type=int, default=50000,
                        help="core cycles from the request to the read-back in the replay, at most")
    args = parser.parse_args()

    sources = args.rtl or [args.netlist]
    simrun.need_files(NAME, sources)
    if args.runs < 1:
        simrun.fail(NAME, f"{args.runs} runs asked for")
    if args.sequence and (args.rtl or args.runs != 1):
        simrun.fail(NAME, "the tester's sequence is written from one run on a netlist")
    os.makedirs(args.out, exist_ok=True)
    wrapper, core = (simrun.kit_file(NAME, model) for model in simrun.SRAM_MODELS)
    plusargs = []
    if args.fault:
        try:
            macro, address, bit, value = (int(field, 0) for field in args.fault.split(":"))
        except ValueError:
            simrun.fail(NAME, f"fault {args.fault} is not MACRO:ADDRESS:BIT:VALUE")
        words = int(os.environ.get("TRACE_WORDS", "0"))
        if words not in (512, 1024):
            simrun.fail(NAME, "TRACE_WORDS is not 512 or 1024")
        if not (0 <= macro < 9 and 0 <= address < words and 0 <= bit < 32 and value in (0, 1)):
            simrun.fail(NAME, f"fault {args.fault} is out of range")
        core = faulty_model(core, os.path.join(args.out, "model"), macro, address, bit, value)
        plusargs.append(f"+fault={args.fault}")
    if args.expect == "fault":
        if not args.fault:
            simrun.fail(NAME, "a fault is expected but none is given")
        plusargs += [f"+expect_macro={macro}", f"+expect_address={address}"]
    if args.runs > 1:
        plusargs.append(f"+runs={args.runs}")

    files = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS]
    files += [wrapper, core] + sources + [os.path.join(HERE, "mbist_tb.sv")]
    file_list = os.path.join(args.out, "files.f")
    simrun.write_list(file_list, files)
    log = os.path.join(args.out, "sim.log")
    code, lines, seconds = simrun.simulate(NAME, file_list, "mbist_tb", plusargs, log, args.timeout)
    for line in lines:
        if line.startswith("SRAM FAULT"):
            print(line)
    label = NAME if not args.fault else f"{NAME}, fault {args.fault}, expecting {args.expect}"
    if args.runs > 1:
        label += f", {args.runs} runs after one reset"
    if args.rtl:
        label += f", RTL {os.path.dirname(args.rtl[0]) or '.'}"
    other = None
    if args.runs > 1 and not any(line.startswith("MBIST FAIL") for line in lines):
        finished = [line for line in lines if re.match(r"MBIST run \d+: done after", line)]
        if len(finished) != args.runs:
            other = f"{len(finished)} of {args.runs} runs reached done"
    result = simrun.verdict(label, code, lines, seconds, log, "MBIST", other)
    if args.sequence and result == 0:
        result = replay(args, file_list, plusargs, lines, label)
    sys.exit(result)


def first_match(pattern, lines, what, log):
    for line in lines:
        match = re.match(pattern, line)
        if match:
            return match
    simrun.fail(NAME, f"no {what} in {log}")


# REPLAY
# The polling run above gives the time to done. The replay then runs the tester's fixed sequence on the same netlist,
# and its operations and TCK vectors become the sequence files, with the read-back that the netlist gave.
def replay(args, file_list, plusargs, polling_lines, label):
    raw_operations = os.path.join(args.out, "operations.tsv")
    raw_vectors = os.path.join(args.out, "vectors.tsv")
    for path in (raw_operations, raw_vectors):
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(args.out, "replay.log")
    replay_args = plusargs + [f"+replay_wait={args.wait}", f"+operations={os.path.abspath(raw_operations)}",
                              f"+vectors={os.path.abspath(raw_vectors)}"]
    code, lines, seconds = simrun.simulate(NAME, file_list, "mbist_tb", replay_args, log, args.timeout)
    missing = [path for path in (raw_operations, raw_vectors) if not os.path.isfile(path)]
    result = simrun.verdict(f"{label}, replay of the tester's sequence", code, lines, seconds, log, "MBIST",
                            f"no sequence written: {', '.join(missing)}" if missing else None)
    if result:
        return result

    done = first_match(r"MBIST done after (\d+) to (\d+) core cycles", polling_lines, "time to done",
                       os.path.join(args.out, "sim.log"))
    clocks = first_match(r"MBIST clocks: (.*)", lines, "clock periods", log)
    idle = first_match(r"MBIST replay: (\d+) TCK in Run-Test/Idle, read-back captured (\d+) core cycles", lines,
                       "wait", log)
    read_back = first_match(r"MBIST status (\w+):", lines, "read-back", log)
    total = first_match(r"MBIST replay: (\d+) TCK in all", lines, "TCK count", log)
    header = [
        "# Memory test through the TAP, written by checks/mbist_sim/run.py from its replay on the netlist "
        f"{args.netlist}.",
        f"# Clocks of the run: {clocks.group(1)}. test_mode, scan_enable, spi_sck, spi_mosi, pps and the ADC "
        "pins are held at 0, spi_cs_n at 1.",
        f"# Polling run: done seen {done.group(1)} to {done.group(2)} core cycles after the request's Update-DR.",
        f"# Replay: {idle.group(1)} TCK in Run-Test/Idle, read-back captured {idle.group(2)} core cycles after the "
        f"request, read-back 0x{read_back.group(1)}, {total.group(1)} TCK in all.",
        "# TDI and TDO are hexadecimal with bit 0 shifted first. A line's TCK cycles start at first_tck in the vector "
        "file.",
    ]
    prefix = args.sequence
    os.makedirs(os.path.dirname(os.path.abspath(prefix)), exist_ok=True)
    with open(raw_operations) as source, open(f"{prefix}_operations.tsv", "w") as out:
        out.write("\n".join(header) + "\n" + source.read())
    with open(raw_vectors) as source, open(f"{prefix}_vectors.tsv", "w") as out:
        out.write("# TCK vectors of the memory test, written by checks/mbist_sim/run.py. TMS, TDI and the resets "
                  "change 10 ns after a rising TCK edge, and TDO is compared at the next rising edge (X: not "
                  "compared).\n")
        out.write(source.read())
    print(f"sequence: {prefix}_operations.tsv, {prefix}_vectors.tsv")
    return 0


if __name__ == "__main__":
    main()
