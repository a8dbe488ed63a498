#!/usr/bin/env python3
"""One run of the bench of a design description, with extra plusargs, outside sign-off's list of runs.

Usage: bench_run.py DESIGN_JSON OUT_DIR NAME PLUSARGS...

Builds a file list from the description's RTL, the simulation models of the macros and the clock gate cell, and the
bench files, and runs the simulator that RTL_SIM names (a command template from tools/tools.mk with {top}, {files}
and {args}) with the plusargs and the core period. The run passes when the simulator exits 0 and its log holds BENCH
PASS and no BENCH FAIL; a missing file, a time-out or another exit is a failure.
"""

import json
import os
import shlex
import subprocess
import sys

CELL_MODELS = ["sim/cells/ICGx1_ASAP7_75t_R.sv"]
TIMEOUT_S = 3600


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    design_file, out, name = sys.argv[1:4]
    plusargs = " ".join(sys.argv[4:])
    template = os.environ.get("RTL_SIM")
    if not template:
        print(f"FAIL bench run {name}: RTL_SIM, the simulator's command template, is not set")
        return 1
    with open(design_file) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    models = CELL_MODELS + [f"sim/{macro}.sv" for macro in design["macros"]]
    files = design["files"] + models + bench["files"]
    for path in files:
        if not os.path.isfile(path):
            print(f"FAIL bench run {name}: missing file {path}")
            return 1
    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, name + ".f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(out, name + ".log")
    command = template.format(top=bench["top"], files=shlex.quote(file_list), args=f"{plusargs} +period_ns={period}")
    with open(log + ".cmd", "w") as handle:
        handle.write(command + "\n")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    bench_pass = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    if status == 0 and bench_pass:
        print(f"PASS bench run {name} ({plusargs}); see {log}")
        return 0
    errors = [line for line in lines if "ERROR" in line or line.startswith("BENCH FAIL")]
    first = f", first: {errors[0]}" if errors else ""
    print(f"FAIL bench run {name} ({plusargs}): exit {status}, {'BENCH PASS' if bench_pass else 'no BENCH PASS'}"
          f"{first}; see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
