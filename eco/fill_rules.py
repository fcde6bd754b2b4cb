"""Writes the metal-fill rules of the ECO: the layout's own rules, cut down to the layers that the ECO may change."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)
    missing = [layer for layer in args.layers if layer not in rules["layers"]]
    if missing:
        sys.exit(f"FAIL fill rules: no rules for {' '.join(missing)} in {args.rules}")
    rules["layers"] = {layer: rules["layers"][layer] for layer in args.layers}
    with open(args.out, "w") as handle:
        json.dump(rules, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
