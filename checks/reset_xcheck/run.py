import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import simrun

NAME = "reset X check"
HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    simrun.need_files(NAME, [args.netlist])
    os.makedirs(args.out, exist_ok=True)
    files = [simrun.kit_file(NAME, model) for model in simrun.KIT_MODELS + simrun.SRAM_MODELS]
    files += [args.netlist, os.path.join(HERE, "reset_tb.sv")]
    file_list = os.path.join(args.out, "files.f")
    simrun.write_list(file_list, files)
    log = os.path.join(args.out, "sim.log")
    code, lines, seconds = simrun.simulate(NAME, file_list, "reset_tb", [f"+seed={args.seed}", f"+cycles={args.cycles}"],
                                           log, args.timeout)
    sys.exit(simrun.verdict(NAME, code, lines, seconds, log, "RESET"))


if __name__ == "__main__":
    main()
