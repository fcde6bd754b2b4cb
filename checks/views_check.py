import argparse
import re
import sys
from pathlib import Path

CLOCKED = ("rising_edge", "falling_edge")


def clock_to_output(lib_path):
    """Least and largest clock-to-output delay of every output pin and clock in a timing view."""
    text = lib_path.read_text()
    delays = {}
    for pin_match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = block_after(text, pin_match.end())
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for timing_match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing = block_after(body, timing_match.end())
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            clock = re.search(r'related_pin\s*:\s*"?([^";\s]+)', timing)
            if not kind or kind.group(1) not in CLOCKED or not clock:
                continue
            values = [float(value) for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{", timing)
                      for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values_of(block_after(timing, table.end())))]
            if not values:
                continue
            key = (pin_match.group(1), clock.group(1))
            least, largest = delays.get(key, (min(values), max(values)))
            delays[key] = (min(least, min(values)), max(largest, max(values)))
    return delays


def block_after(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError("unbalanced braces")


def values_of(table):
    match = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    args = parser.parse_args()

    failures = []

    # OUTPUTS
    for name in args.files:
        path = args.views / name
        if not path.is_file():
            failures.append(f"missing: {path}")
        elif path.stat().st_size == 0:
            failures.append(f"empty: {path}")
        else:
            print(f"ok       {path.stat().st_size:>12}  {path}")

    # CLOCK TO OUTPUT
    # Views written with several corners loaded carry the slow clock-to-output at every corner.
    if args.slow.is_file() and args.fast.is_file():
        slow = clock_to_output(args.slow)
        fast = clock_to_output(args.fast)
        if not slow:
            failures.append(f"clock-to-output: no clocked output arcs in {args.slow}")
        for key in sorted(slow):
            if key not in fast:
                failures.append(f"clock-to-output: {key[0]} from {key[1]} missing in {args.fast}")
                continue
            line = (f"{key[0]} from {key[1]}: slow {slow[key][0]:.3f} to {slow[key][1]:.3f} ns, "
                    f"fast {fast[key][0]:.3f} to {fast[key][1]:.3f} ns")
            if fast[key][0] < slow[key][0] and fast[key][1] < slow[key][1]:
                print(f"ok       clock-to-output {line}")
            else:
                failures.append(f"clock-to-output not smaller at the fast corner: {line}")
    else:
        failures.append("clock-to-output: slow or fast view missing")

    for failure in failures:
        print(f"FAIL     {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
