import os
import shlex
import subprocess
import sys
import time

KIT_MODELS = [
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
# The build names its SRAM macro, whose model comes with the kit's behavioural core.
SRAM_MODELS = [
    f"sg13g2_sram/verilog/{os.environ.get('SRAM', '')}.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def fail(name, reason):
    print(f"FAIL {name}: {reason}")
    sys.exit(1)


def kit_file(name, relative):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail(name, "PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.ref", relative)
    if not os.path.isfile(path):
        fail(name, f"missing kit model {path}")
    return path


def need_files(name, paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(name, f"missing input {path}")


def write_list(path, files, include_dirs=()):
    # The SRAM model is read in its functional form, as in the RTL testbench.
    with open(path, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        out.write(f"+define+TRACE_WORDS={os.environ.get('TRACE_WORDS', '512')}\n")
        for folder in include_dirs:
            out.write(f"+incdir+{os.path.abspath(folder)}\n")
        for file in files:
            out.write(os.path.abspath(file) + "\n")


def simulate(name, file_list, top, plusargs, log_path, timeout):
    """Runs the simulator and returns its exit code and the lines it printed."""
    command = os.environ.get("SIM_RUN")
    if not command:
        fail(name, "SIM_RUN is not set (run through make)")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command) + [file_list, top] + list(plusargs),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(name, f"simulation passed its {timeout} s limit, log {log_path}")
    seconds = time.monotonic() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    return result.returncode, lines, seconds


def verdict(name, code, lines, seconds, log_path, tag, other_failure=None):
    """PASS needs exit code 0, the testbench's own pass line, no fail line and no failure found outside the run."""
    passed = [line for line in lines if line.startswith(f"{tag} PASS")]
    failed = [line for line in lines if line.startswith(f"{tag} FAIL")]
    for line in lines:
        if line.startswith(f"{tag} ") or line.startswith("ERROR") or "Error" in line[:20]:
            print(line)
    if code == 0 and passed and not failed and not other_failure:
        print(f"PASS {name} ({seconds:.1f} s)")
        return 0
    if other_failure:
        reason = other_failure
    elif failed:
        reason = failed[0]
    else:
        reason = f"no pass line, simulator exit {code}"
        for line in lines[-15:]:
            print("  " + line)
    print(f"FAIL {name}: {reason} ({seconds:.1f} s, log {log_path})")
    return 1
