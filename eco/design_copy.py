"""Writes the design description of the ECO: design.json with its RTL and bench files taken from the patched copy.

The copy lies under the build folder (PREFIX), so the paths stay relative to the project's root as sign-off reads them.
Everything else (clocks, resets, runs, specification, model) is the design's own.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    moved = lambda path: os.path.join(args.prefix, path)
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
    if missing:
        print("FAIL design copy: missing " + " ".join(missing))
        sys.exit(1)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design copy: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files under {args.prefix}")


if __name__ == "__main__":
    main()
