import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

RUNS = ["trg_tb:test=boundary", "trg_tb:test=jtag"]
BUILD_SECONDS = 1800
RUN_SECONDS = 120
TRACE_WORDS = None
LABEL = "BOUNDARY MUTANTS"


def stop(message):
    print(f"{LABEL} FAIL: {message}")
    sys.exit(1)


def first_error(log_path):
    if not os.path.isfile(log_path):
        return "no log"
    with open(log_path, errors="replace") as log:
        for line in log:
            match = re.search(r"report_error: (.*)", line)
            if match:
                return match.group(1).strip()
    return "no BENCH PASS, no error message"


def run_bench(root, source, build, threads, cflags, notes):
    """Builds the benches of RUNS on one copy of the RTL and runs RUNS. Gives {run: (passed, first error)}, or None
    with the reason in notes."""
    tops = " ".join(dict.fromkeys(run.split(":")[0] for run in RUNS))
    environment = dict(os.environ, RTL_DIR=os.path.join(source, "rtl"), BENCH_TOPS=tops, BENCH_BUILD=build,
                       BENCH_RUNS=" ".join(RUNS), BENCH_CFLAGS=cflags, THREADS=str(threads),
                       BENCH_RUN_SECONDS=str(RUN_SECONDS))
    if TRACE_WORDS is not None:
        environment["TRACE_WORDS"] = str(TRACE_WORDS)
    try:
        result = subprocess.run(["sh", os.path.join(root, "tb", "run.sh")], env=environment, capture_output=True,
                                text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        notes.append(f"  the bench script passed its {BUILD_SECONDS} s limit")
        return None
    lines = result.stdout.splitlines()
    if result.returncode not in (0, 1) or any(line.startswith("build of") for line in lines):
        notes.extend("  " + line for line in lines[-12:])
        return None

    verdicts = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 2 and fields[0] in RUNS and fields[1] in ("pass", "FAIL"):
            log = re.search(r"\((\S+\.log)\)", line)
            detail = first_error(log.group(1)) if log else ""
            verdicts[fields[0]] = (fields[1] == "pass", detail)
    if sorted(verdicts) != sorted(RUNS):
        notes.extend("  " + line for line in lines[-12:])
        return None
    return verdicts


def read_equivalent(path):
    """Mutant names with the reason that no zero-delay simulation can tell each from the RTL."""
    if not os.path.isfile(path):
        stop(f"missing list of equivalent mutants {path}")
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                stop(f"{path}:{number}: expected a name and a reason separated by a tab")
            listed[fields[0]] = fields[1].strip()
    return listed


def prepare(root, work, label, patch, notes):
    """A fresh copy of rtl/ under work/label with the patch applied. Gives the copy's folder, or None."""
    source = os.path.join(work, label)
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(source, "rtl"))
    if patch:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", source],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            notes.append(f"  {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
            return None
    return source


def judge(root, work, patch, threads, cflags):
    """Builds and runs one mutant. Gives its name, description, verdicts (None if it could not run), notes and time."""
    begin = time.monotonic()
    name = os.path.splitext(os.path.basename(patch))[0]
    with open(patch) as handle:
        description = handle.readline().strip()
    notes = []
    build = os.path.join(work, name, "build")
    source = prepare(root, work, name, patch, notes)
    verdicts = run_bench(root, source, build, threads, cflags, notes) if source else None
    for top in dict.fromkeys(run.split(":")[0] for run in RUNS):
        shutil.rmtree(os.path.join(build, top), ignore_errors=True)
    return name, description, verdicts, notes, time.monotonic() - begin


def main():
    global RUNS, TRACE_WORDS, LABEL
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="folder of mutant patches, each with a description line")
    parser.add_argument("--work", required=True, help="folder for the RTL copies, builds and logs")
    parser.add_argument("--threads", type=int, default=4, help="threads of each build")
    parser.add_argument("--jobs", type=int, default=1, help="mutants built and run side by side")
    parser.add_argument("--cflags", default="-O0")
    parser.add_argument("--equivalent", help="mutants that no zero-delay simulation can tell apart, name and reason")
    parser.add_argument("--runs", help="runs as tb/run.sh names them (TOP:PLUSARGS), separated by spaces")
    parser.add_argument("--trace-words", type=int, choices=(512, 1024), help="trace depth of the build")
    parser.add_argument("--label", default=LABEL, help="the verdict line's first words")
    args = parser.parse_args()
    if args.runs:
        RUNS = args.runs.split()
    TRACE_WORDS = args.trace_words
    LABEL = args.label

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    for tool in ("verilator", "patch", "timeout", "bc"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on the PATH")
    if not os.environ.get("PDK_ROOT"):
        stop("PDK_ROOT is not set")
    patches = sorted(glob.glob(os.path.join(args.cases, "*.patch")))
    if not patches:
        stop(f"no mutant patches in {args.cases}")
    names = {os.path.splitext(os.path.basename(patch))[0] for patch in patches}
    equivalent = read_equivalent(args.equivalent) if args.equivalent else {}
    unknown = sorted(set(equivalent) - names)
    if unknown:
        stop(f"{args.equivalent} lists mutants with no patch: {', '.join(unknown)}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.monotonic()

    # UNMUTATED RTL
    begin = time.monotonic()
    notes = []
    source = prepare(root, work, "unmutated", None, notes)
    verdicts = run_bench(root, source, os.path.join(work, "unmutated", "build"), args.threads, args.cflags, notes)
    if verdicts is None:
        print("\n".join(notes))
        stop("the bench cannot run on the unmutated RTL")
    failing = [run for run, (passed, _) in verdicts.items() if not passed]
    if failing:
        stop("the unmutated RTL fails " + ", ".join(f"{run} ({verdicts[run][1]})" for run in failing))
    print(f"unmutated   {' and '.join(run.split(':', 1)[1] for run in RUNS)} pass ({time.monotonic() - begin:.0f} s)",
          flush=True)

    # MUTANTS
    # Each mutant has its own copy and build folder, so they run side by side. The lines come in the patches' order.
    caught = []
    survived = []
    broken = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = pool.map(lambda patch: judge(root, work, patch, args.threads, args.cflags), patches)
    for name, description, verdicts, notes, seconds in results:
        for note in notes:
            print(note)
        if verdicts is None:
            broken.append(name)
            print(f"NO RUN      {name}: {description} ({seconds:.0f} s)", flush=True)
            continue
        failing = [run for run, (passed, _) in verdicts.items() if not passed]
        if failing:
            caught.append(name)
            killers = "; ".join(f"{run.split(':', 1)[1]} fails: {verdicts[run][1]}" for run in failing)
            print(f"caught      {name}: {description} {killers} ({seconds:.0f} s)", flush=True)
        else:
            survived.append(name)
            print(f"SURVIVED    {name}: {description} ({seconds:.0f} s)", flush=True)

    # A listed equivalent mutant must survive, so that the list stays true; every other mutant must be caught.
    total = len(patches)
    elapsed = time.monotonic() - started
    unexpected = [name for name in survived if name not in equivalent]
    expected = [name for name in survived if name in equivalent]
    wrongly_listed = [name for name in caught if name in equivalent]
    for name in expected:
        print(f"listed      {name} survives as listed: {equivalent[name]}")
    if unexpected or broken or wrongly_listed:
        problems = []
        if unexpected:
            problems.append(f"{len(unexpected)} survived ({', '.join(unexpected)})")
        if broken:
            problems.append(f"{len(broken)} could not run ({', '.join(broken)})")
        if wrongly_listed:
            problems.append(f"{len(wrongly_listed)} listed as equivalent but caught ({', '.join(wrongly_listed)})")
        print(f"{LABEL} FAIL: {len(caught)} of {total} caught, " + "; ".join(problems) + f", {elapsed:.0f} s")
        sys.exit(1)
    print(f"{LABEL} PASS: {len(caught)} of {total} caught, {len(expected)} listed as equivalent survived, "
          f"{elapsed:.0f} s")


if __name__ == "__main__":
    main()
