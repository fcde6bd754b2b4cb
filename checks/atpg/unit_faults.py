import argparse
import os
import re
import sys
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

from generate import default_libraries  # noqa: E402
from netlist_units import Design, NetlistError, attribute, read_liberty, read_netlist, trace_clocks  # noqa: E402

NAME = "unit faults"
# Read registers that never load in capture would cost the SRAM wrapper 5,000 to 7,000 detected faults, tens of
# points of its coverage. The limits lie far below that and above the shifts of a resynthesized netlist: one 1.3
# netlist put the wrapper 0.365 points lower, with 32 more scan-enable faults of its read registers left in shift
# only, and the next 0.022 points higher.
COVERAGE_MARGIN = 1.0  # percentage points
GROWTH_SHARE = 0.05
GROWTH_FLOOR = 50
SPARE_REASON = "spare cell, in neither coverage"

# REASON GROUPS
# Every reason that the generator writes is listed, so that a new one stops the summary instead of being lost.
DETECTED = {
    "by capture patterns",
    "by the chain test, simulated",
    "by the chain test, an element stuck",
    "by the chain test, flops stop shifting",
}
UNTESTABLE = {
    "TAP domain, off the chains": "tap",
    "TAP domain, reaches only flops off the chains": "tap",
    "tied by a constant cell": "tied",
    "held constant by the test-mode pins": "test_mode",
    "unobservable, blocked by the test-mode pins": "test_mode",
    "unobservable, reaches only SRAM inputs": "sram_inputs",
    "unobservable, clock of SRAMs or of flops off the chains only": "clock_only",
    "redundant, SAT proves neither capture nor shift sees it": "redundant",
    "redundant, SAT proves no capture detects it": "redundant",
}
NOT_DETECTED = {
    "SAT aborted at its conflict limit": "aborted",
    "the SAT test needs an X source's value": "x_dependent",
    "acts only in shift, not seen by the chain test": "shift_only",
    "no site of it acts alone in any mode": "no_single_site",
    "SAT test lost in compaction": "lost",
    "not tried in the time limit": "not_tried",
    "not tried, over the SAT fault limit": "not_tried",
    "not simulated over the chain test in a quick run": "quick_run",
}
# The transition generator's reasons. Its fault list names the fault model in its first line.
TRANSITION_DETECTED = {"by launch on capture patterns"}
TRANSITION_UNTESTABLE = {
    "TAP domain, off the chains": "tap",
    "TAP domain, reaches only flops off the chains": "tap",
    "tied by a constant cell": "tied",
    "held constant by the test-mode pins": "test_mode",
    "unobservable, blocked by the test-mode pins": "test_mode",
    "unobservable, reaches only SRAM inputs": "sram_inputs",
    "unobservable, clock of SRAMs or of flops off the chains only": "clock_only",
    "redundant, SAT proves the capture frame cannot detect it": "redundant",
}
TRANSITION_NOT_DETECTED = {
    "not testable by launch on capture, only an adc_clk flop or an input changes it": "not_launched",
    "not testable by launch on capture, SAT proves no launch from a loaded state reaches it": "not_launched",
    "not testable by launch on capture, on the adc_clk tree, which the pair does not pulse": "not_launched",
    "clock network, an inverted branch, not graded": "clock",
    "clock pin, no pattern makes a flop below it capture a new value": "clock",
    "reaches only output ports, which the pair does not strobe": "outputs_only",
    "SAT aborted at its conflict limit": "aborted",
    "the SAT test needs an X source's value": "x_dependent",
    "SAT test lost in compaction": "lost",
    "not tried in the time limit": "not_tried",
    "not tried, over the SAT fault limit": "not_tried",
}
STUCK_AT = (DETECTED, UNTESTABLE, NOT_DETECTED, ("0", "1"))
TRANSITION = (TRANSITION_DETECTED, TRANSITION_UNTESTABLE, TRANSITION_NOT_DETECTED, ("rise", "fall"))


def use_model(tables):
    global DETECTED, UNTESTABLE, NOT_DETECTED, VALUES, UNTESTABLE_GROUPS, NOT_DETECTED_GROUPS, COLUMNS, COUNTS
    DETECTED, UNTESTABLE, NOT_DETECTED, VALUES = tables
    UNTESTABLE_GROUPS = list(dict.fromkeys(UNTESTABLE.values()))
    NOT_DETECTED_GROUPS = list(dict.fromkeys(NOT_DETECTED.values()))
    COLUMNS = (["unit", "faults", "detected", "untestable"] + [f"untestable_{group}" for group in UNTESTABLE_GROUPS]
               + ["not_detected"] + [f"not_detected_{group}" for group in NOT_DETECTED_GROUPS] + ["test_coverage"])
    COUNTS = COLUMNS[1:-1]


use_model(STUCK_AT)
CLASSES = {"detected": "detected", "untestable": "untestable", "not_detected": "not detected"}

REPORT_ROW = re.compile(r"^(detected|untestable|not detected)\s+(\S.*?)\s+(\d+)\s+(\d+)$")
REPORT_TOTAL = re.compile(r"^collapsed: (\d+) faults, (\d+) detected, (\d+) untestable, test coverage ([\d.]+)%, "
                          r"fault coverage ([\d.]+)%$")
REPORT_SPARES = re.compile(r"^spare cells: (?:(\d+) faults after collapsing|none found)")
REPORT_PATTERNS = re.compile(r"^patterns: (\d+) ")
SUMMARY_LINE = re.compile(r"^# report: (\d+) collapsed faults, (\d+) detected, (\d+) untestable, test coverage "
                          r"([\d.]+)%, fault coverage ([\d.]+)%; (\d+) spare cell faults outside coverage; "
                          r"(\d+) patterns$")


class UnitError(Exception):
    pass


def fail(reason):
    raise UnitError(reason)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def coverage(detected, faults, untestable):
    testable = faults - untestable
    return 100.0 * detected / testable if testable > 0 else None


# FAULT LIST
def read_faults(path):
    """Collapsed classes as (instance, class, reason, size)."""
    faults = []
    with open(need(path)) as handle:
        first = handle.readline()
        if not first.startswith("# one collapsed class a line"):
            fail(f"{path}:1: not a fault list of the generator")
        use_model(TRANSITION if first.startswith("# one collapsed class a line: instance, pin, transition")
                  else STUCK_AT)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(" ", 6)
            if len(fields) != 7:
                fail(f"{path}:{number}: cannot parse line: {line.strip()[:100]}")
            instance, pin, value, kind, size, first_pattern, reason = fields
            good = (value in VALUES and size.isdigit() and int(size) > 0
                    and (first_pattern == "-" or first_pattern.isdigit()) and instance and pin)
            if kind == "detected":
                good = good and reason in DETECTED
            elif kind == "untestable":
                good = good and reason in UNTESTABLE
            elif kind == "not_detected":
                good = good and reason in NOT_DETECTED
            elif kind == "spare":
                good = good and reason == SPARE_REASON
            else:
                good = False
            if not good:
                fail(f"{path}:{number}: cannot parse line: {line.strip()[:100]}")
            faults.append((instance, kind, reason, int(size)))
    if not faults:
        fail(f"{path} lists no faults")
    return faults


def read_report(path):
    rows = {}
    total = spares = patterns = None
    with open(need(path)) as handle:
        for line in handle:
            text = line.rstrip("\n")
            match = REPORT_ROW.match(text)
            if match:
                rows[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
            elif REPORT_TOTAL.match(text):
                total = REPORT_TOTAL.match(text).groups()
            elif REPORT_SPARES.match(text):
                spares = int(REPORT_SPARES.match(text).group(1) or 0)
            elif REPORT_PATTERNS.match(text):
                patterns = int(REPORT_PATTERNS.match(text).group(1))
    if not rows or total is None or spares is None or patterns is None:
        fail(f"{path} lacks the class table, the collapsed line, the spare cell line or the pattern line")
    return rows, total, spares, patterns


def check_against_report(faults, report, path):
    """The fault list must give every class count, class size sum and coverage of the report."""
    rows, total, spares, _ = report
    collapsed = Counter()
    full = Counter()
    for _, kind, reason, size in faults:
        if kind == "spare":
            continue
        collapsed[(CLASSES[kind], reason)] += 1
        full[(CLASSES[kind], reason)] += size
    for key in sorted(set(rows) | set(collapsed)):
        if rows.get(key) != (collapsed[key], full[key]):
            listed = rows.get(key, (0, 0))
            fail(f"{key[0]} '{key[1]}': {collapsed[key]} collapsed and {full[key]} in all in the fault list, "
                 f"{listed[0]} and {listed[1]} in {path}")
    faults_total = sum(collapsed.values())
    detected = sum(count for (kind, _), count in collapsed.items() if kind == "detected")
    untestable = sum(count for (kind, _), count in collapsed.items() if kind == "untestable")
    listed = (faults_total, detected, untestable)
    if listed != tuple(int(value) for value in total[:3]):
        fail(f"the fault list totals {listed} (faults, detected, untestable), {path} gives {total[:3]}")
    if f"{coverage(detected, faults_total, untestable):.2f}" != total[3]:
        fail(f"the fault list gives test coverage {coverage(detected, faults_total, untestable):.2f}%, "
             f"{path} {total[3]}%")
    spare_count = sum(1 for _, kind, _, _ in faults if kind == "spare")
    if spare_count != spares:
        fail(f"{spare_count} spare cell faults in the fault list, {spares} in {path}")


# SUMMARY
def summarize(faults, unit):
    table = defaultdict(Counter)
    for instance, kind, reason, _ in faults:
        if kind == "spare":
            continue
        if instance not in unit:
            fail(f"fault on {instance}, which is not in the netlist")
        row = table[unit[instance]]
        row["faults"] += 1
        row[kind] += 1
        if kind == "untestable":
            row[f"untestable_{UNTESTABLE[reason]}"] += 1
        elif kind == "not_detected":
            row[f"not_detected_{NOT_DETECTED[reason]}"] += 1
    return table


def format_row(name, row):
    value = coverage(row["detected"], row["faults"], row["untestable"])
    return [name] + [str(row[column]) for column in COUNTS] + ["-" if value is None else f"{value:.3f}"]


def summary(args):
    faults = read_faults(args.faults)
    report_path = os.path.join(os.path.dirname(os.path.abspath(args.faults)), "report.txt")
    report = read_report(report_path)
    check_against_report(faults, report, report_path)

    try:
        design = Design(read_netlist(args.netlist), read_liberty(args.lib or default_libraries()))
    except NetlistError as error:
        fail(str(error))
    sinks, tree = trace_clocks(design)
    unit, by_fanout, by_fanin = attribute(design, sinks, tree)
    table = summarize(faults, unit)

    total = Counter()
    for row in table.values():
        total.update(row)
    _, report_total, spares, patterns = report
    command = f"python3 checks/atpg/unit_faults.py summary --faults {args.faults} --netlist {args.netlist} " \
              f"--out {args.out}"
    lines = [f"# Generated by {command}" + (f"; {args.source}" if args.source else ""),
             f"# report: {report_total[0]} collapsed faults, {report_total[1]} detected, {report_total[2]} "
             f"untestable, test coverage {report_total[3]}%, fault coverage {report_total[4]}%; {spares} spare cell "
             f"faults outside coverage; {patterns} patterns",
             "\t".join(COLUMNS)]
    for name in sorted(table, key=lambda key: (-table[key]["faults"], key)):
        lines.append("\t".join(format_row(name, table[name])))
    lines.append("\t".join(format_row("total", total)))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{NAME}: {len(table)} units, {total['faults']} collapsed faults, test coverage "
          f"{format_row('total', total)[-1]}%; {by_fanout} unnamed cells by fan-out and {by_fanin} by fan-in; "
          f"totals agree with {report_path}")
    print(f"wrote {args.out}")


# UNIT TABLES
def read_units(path):
    rows = {}
    report = None
    with open(need(path)) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header_seen = False
    for number, line in enumerate(lines, 1):
        if line.startswith("# report: "):
            match = SUMMARY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse line: {line[:100]}")
            report = [int(value) if value.isdigit() else value for value in match.groups()]
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != COLUMNS:
                fail(f"{path}:{number}: the header is not {' '.join(COLUMNS)}")
            header_seen = True
            continue
        if len(fields) != len(COLUMNS) or not all(field.isdigit() for field in fields[1:-1]) or fields[0] in rows:
            fail(f"{path}:{number}: cannot parse line: {line[:100]}")
        row = Counter(dict(zip(COUNTS, (int(field) for field in fields[1:-1]))))
        untestable = sum(row[f"untestable_{group}"] for group in UNTESTABLE_GROUPS)
        not_detected = sum(row[f"not_detected_{group}"] for group in NOT_DETECTED_GROUPS)
        listed = format_row(fields[0], row)[-1]
        if row["untestable"] != untestable or row["not_detected"] != not_detected \
                or row["faults"] != row["detected"] + row["untestable"] + row["not_detected"] or fields[-1] != listed:
            fail(f"{path}:{number}: the counts of {fields[0]} do not add up or its coverage is not {listed}")
        rows[fields[0]] = row
    if report is None or "total" not in rows:
        fail(f"{path} has no report line or no total row")
    total = Counter()
    for name, row in rows.items():
        if name != "total":
            total.update(row)
    if any(total[column] != rows["total"][column] for column in COUNTS):
        fail(f"{path}: the unit rows do not add up to the total row")
    if [rows["total"][column] for column in ("faults", "detected", "untestable")] != report[:3]:
        fail(f"{path}: the total row does not match its report line")
    return rows, report


def compare(args):
    reference, reference_report = read_units(args.reference)
    current, current_report = read_units(args.current)
    for name in args.units:
        for label, rows in (("reference", reference), ("current", current)):
            if name not in rows:
                fail(f"unit {name} is not in the {label} table")

    headers = ["unit", "faults", "detected", "untestable", "not detected", "test coverage %", "drop / limit",
               "ND growth / limit", ""]
    table = []
    failures = []
    for name in args.units + ["total"]:
        before, after = reference[name], current[name]
        covered = [coverage(row["detected"], row["faults"], row["untestable"]) for row in (before, after)]
        if None in covered:
            fail(f"{name} has no testable faults")
        drop = covered[0] - covered[1]
        growth = after["not_detected"] - before["not_detected"]
        if name == "total":
            # The chip's coverage must not fall below the reference's figure as the report rounds it.
            drop_limit = 0.0
            low = round(covered[1], 2) < round(covered[0], 2)
            growth_limit = None
        else:
            drop_limit = COVERAGE_MARGIN
            low = drop > COVERAGE_MARGIN
            growth_limit = GROWTH_SHARE * after["faults"] + GROWTH_FLOOR
        high = growth_limit is not None and growth > growth_limit
        table.append([name] + [f"{before[key]} / {after[key]}" for key in ("faults", "detected", "untestable",
                                                                             "not_detected")]
                     + [f"{covered[0]:.3f} / {covered[1]:.3f}", f"{drop:+.3f} / {drop_limit:.1f}",
                        f"{growth:+d} / " + ("-" if growth_limit is None else f"{growth_limit:.0f}"),
                        "fail" if low or high else "pass"])
        if low:
            failures.append(f"{name} test coverage {covered[1]:.3f}% against {covered[0]:.3f}%, a drop of "
                            f"{drop:.3f} points, limit {drop_limit:.1f}")
        if high:
            failures.append(f"{name} not detected {after['not_detected']} against {before['not_detected']}, "
                            f"{growth:+d}, limit {growth_limit:.0f}")

    widths = [max(len(str(row[index])) for row in [headers] + table) for index in range(len(headers))]
    print(f"reference {args.reference}, current {args.current} (each cell: reference / current)")
    for row in [headers] + table:
        print("  ".join(f"{cell:<{widths[0]}}" if index == 0 else f"{cell:>{widths[index]}}"
                        for index, cell in enumerate(row)).rstrip())
    print(f"patterns {reference_report[6]} / {current_report[6]}; spare cell faults outside coverage "
          f"{reference_report[5]} / {current_report[5]}; fault coverage {reference_report[4]}% / "
          f"{current_report[4]}%")
    for failure in failures:
        print(f"FAIL {NAME}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {NAME}: {len(args.units)} units within {COVERAGE_MARGIN} points of coverage and "
          f"{GROWTH_SHARE:.0%} of their faults plus {GROWTH_FLOOR} not detected, total coverage not below the "
          f"reference's")


# BAD CASE
def degrade(args):
    rows, report = read_units(args.current)
    if args.unit not in rows:
        fail(f"unit {args.unit} is not in {args.current}")
    if rows[args.unit]["detected"] < args.count:
        fail(f"{args.unit} has only {rows[args.unit]['detected']} detected faults")
    for name in (args.unit, "total"):
        rows[name]["detected"] -= args.count
        rows[name]["not_detected"] += args.count
        rows[name]["not_detected_aborted"] += args.count
    report[1] -= args.count
    total = rows["total"]
    with open(args.current) as handle:
        comments = [line.rstrip("\n") for line in handle if line.startswith("#") and not line.startswith("# report")]
    lines = [f"# {args.count} detected faults of {args.unit} turned to not detected (SAT aborted), from "
             f"{args.current}"] + comments[1:]
    lines.append(f"# report: {report[0]} collapsed faults, {report[1]} detected, {report[2]} untestable, test coverage "
                 f"{coverage(total['detected'], total['faults'], total['untestable']):.2f}%, fault coverage "
                 f"{100.0 * total['detected'] / total['faults']:.2f}%; {report[5]} spare cell faults outside "
                 f"coverage; {report[6]} patterns")
    lines.append("\t".join(COLUMNS))
    lines += ["\t".join(format_row(name, row)) for name, row in rows.items()]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}: {args.unit} detected {rows[args.unit]['detected']}, not detected "
          f"{rows[args.unit]['not_detected']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("summary", help="faults by unit from the generator's fault list")
    command.add_argument("--faults", required=True, help="faults.txt, with report.txt beside it")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True, help="unit table (TSV)")
    command.add_argument("--lib", nargs="+", default=None)
    command.add_argument("--source", default="", help="text for the first comment line")
    command = commands.add_parser("compare", help="current unit table against a reference")
    command.add_argument("--reference", required=True)
    command.add_argument("--current", required=True)
    command.add_argument("--units", nargs="+", required=True)
    command = commands.add_parser("degrade", help="copy of a unit table with detected faults turned undetected")
    command.add_argument("--current", required=True)
    command.add_argument("--unit", required=True)
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"summary": summary, "compare": compare, "degrade": degrade}[args.command](args)
    except UnitError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
