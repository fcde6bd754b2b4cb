import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import simrun

NAME = "SPI MISO check"
HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "miso_tb"


def main():
    parser = argparse.ArgumentParser()
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("--rtl", nargs="+", help="RTL files, the package first")
    view.add_argument("--netlist", help="flattened gate netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    sources = args.rtl or [args.netlist]
    simrun.need_files(NAME, sources)
    os.makedirs(args.out, exist_ok=True)
    files = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS + simrun.SRAM_MODELS]
    files += sources + [os.path.join(HERE, "miso_tb.sv")]
    file_list = os.path.join(args.out, "files.f")
    simrun.write_list(file_list, files)
    log = os.path.join(args.out, "sim.log")
    code, lines, seconds = simrun.simulate(NAME, file_list, TOP, [], log, args.timeout)
    if args.netlist:
        label = f"{NAME} on netlist {args.netlist}"
    else:
        label = f"{NAME} on RTL {os.path.dirname(args.rtl[0]) or '.'}"
    sys.exit(simrun.verdict(label, code, lines, seconds, log, "MISO"))


if __name__ == "__main__":
    main()
