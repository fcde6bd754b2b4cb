#!/usr/bin/env python3
"""Fails on an unconstrained endpoint, an unmatched constraint, an illegal placement or an unconnected supply."""

import argparse
import re
import sys
from pathlib import Path

# Messages of the timer while it reads constraints
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|no valid|ignored)")

# Headings of check_setup, with the indented names that follow them
CHECK_SETUP = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.?$")

# Placement and supply findings
PLACEMENT = re.compile(r"\[ERROR DPL-\d+\]|\bviolations? found\b|Placement check failed|overlap", re.IGNORECASE)
SUPPLY = re.compile(r"\[(?:ERROR|WARNING) PSM-\d+\].*(unconnected|not connected)|Unconnected (?:instance|node|terminal)",
                    re.IGNORECASE)
ERROR = re.compile(r"^\[ERROR [A-Z]+-\d+\]|^Error:")

# The spare flops' clocks are tied low, so check_setup lists them as unclocked
SPARE_CLOCK = re.compile(r"^spare_c\d+_s?dfrbp_\d+/CLK$")


def check_setup_findings(lines):
    """(heading, name) for each object that check_setup lists."""
    findings, heading, count = [], None, 0
    for line in lines:
        if match := CHECK_SETUP.match(line.strip()):
            heading, count = match[2], int(match[1])
            if count == 0:
                heading = None
            continue
        if heading and line.startswith(" ") and line.strip():
            findings.append((heading, line.strip()))
            continue
        heading = None
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="layout build folder (logs/ and reports/ below it)")
    parser.add_argument("--check-setup", default="reports/4_place_check_setup.rpt",
                        help="check_setup -verbose report, relative to the folder")
    arguments = parser.parse_args()

    files = sorted(arguments.folder.glob("logs/*.log")) + sorted(arguments.folder.glob("reports/*.rpt"))
    setup_report = arguments.folder / arguments.check_setup
    failures = []
    spare_clocks = 0
    if not files:
        failures.append(f"{arguments.folder}: no logs or reports")
    if not setup_report.is_file():
        failures.append(f"{setup_report}: missing, so endpoints were not checked")

    for path in files:
        lines = path.read_text(errors="replace").splitlines()
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            if UNMATCHED.search(line):
                failures.append(f"{where}: constraint matches nothing: {line.strip()}")
            elif SUPPLY.search(line):
                failures.append(f"{where}: supply: {line.strip()}")
            elif PLACEMENT.search(line):
                failures.append(f"{where}: placement: {line.strip()}")
            elif ERROR.search(line):
                failures.append(f"{where}: {line.strip()}")
        for heading, name in check_setup_findings(lines):
            if heading.startswith("unclocked") and SPARE_CLOCK.match(name):
                spare_clocks += 1
                continue
            failures.append(f"{path}: check_setup: {heading}: {name}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flow check: {len(files)} files read, {len(failures)} findings, {spare_clocks} tied spare flop clocks "
          f"left out")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
