#!/usr/bin/env python3
"""Premise checks for the mutants that the sign-off command's proofs leave undecided.

Runs the bench's runs from design.json on the RTL with tests/survivor_props.sv bound in and the heap macros'
idle-rewrite model, in the simulator that RTL_SIM names (a command template from tools/tools.mk with {top},
{files} and {args}). A run passes when the simulator exits 0, its log holds BENCH PASS and neither BENCH FAIL nor
PREMISE FAIL, and each premise printed its count. The check fails if any run fails, a run can't start, or a count
line is missing.

    survivor_props.py OUT [--only RUN] [--replace RTL=FILE] [--first FILE] [--expect-fail TEXT] [--jobs N]
    survivor_props.py OUT --cases

--replace puts FILE in place of an RTL or model file, --first puts FILE before all others, both for the failing
cases. With --expect-fail the check passes only if every run that it makes fails and its log holds TEXT.
tests/survivor_props_misses.txt lists premises that fail in a run and stay in as listed misses: a listed premise must
fail in its run (a listed one that passes fails the check), and is reported but does not fail the run. --cases
runs tests/cases/survivor_props_cases.sv, which breaks each premise once, and passes only if each check reports it.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

MODELS = ["sim/cells/ICGx1_ASAP7_75t_R.sv", "tests/fakeram7_128x64_idle.sv", "sim/fakeram7_2048x39.sv",
          "sim/fakeram_256x64.sv"]
PROPS = ["tests/survivor_props.sv", "tests/survivor_props_bind.sv"]
MISSES = "tests/survivor_props_misses.txt"
COUNT_LINES = [r"^PREMISE end_seen and scan: \d+ cycles checked",
               r"^PREMISE ram_read in .*g_bank\[1\]\.u_bank\.u_engine.*: \d+ reads",
               r"^PREMISE tie in .*g_bank\[7\]\.u_bank\.u_engine.*: \d+ sift-down steps",
               r"^PREMISE ram in .*g_bank\[1\]\.u_bank\.u_odd\.u_macro: \d+ idle rewrites"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def cases(template, out):
    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("tests/survivor_props.sv\ntests/cases/survivor_props_cases.sv\n")
    log = os.path.join(out, "cases.log")
    command = template.format(top="survivor_props_cases", files=shlex.quote(file_list), args="")
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=300).returncode
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    failures = 0
    if "CASES DONE" not in lines:
        failures += 1
        print(f"FAIL survivor premises cases: the cases did not run to their end; see {log}")
    for premise in ("end_seen", "scan", "tie", "ram_read"):
        found = [line for line in lines if line.startswith(f"PREMISE FAIL {premise} ")]
        if len(found) == 1:
            print(f"PASS survivor premises case {premise}: {found[0]}")
        else:
            failures += 1
            print(f"FAIL survivor premises case {premise}: {len(found)} reports, 1 expected; see {log}")
    if status == 0:
        failures += 1
        print(f"FAIL survivor premises cases: the simulator exited 0 on failed premises; see {log}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--only")
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--first", action="append", default=[])
    parser.add_argument("--expect-fail")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cases", action="store_true")
    options = parser.parse_args()

    template = os.environ.get("RTL_SIM")
    if not template:
        print("FAIL survivor premises: RTL_SIM, the simulator's command template, is not set")
        return 1
    if options.cases:
        return cases(template, options.out)
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    files = list(options.first) + design["files"] + MODELS + bench["files"] + PROPS
    for swap in options.replace:
        old, new = swap.split("=", 1)
        if old not in files:
            print(f"FAIL survivor premises: {old} is not among the files")
            return 1
        files[files.index(old)] = new
    for path in files:
        if not os.path.isfile(path):
            print(f"FAIL survivor premises: missing file {path}")
            return 1

    misses = {}
    with open(MISSES) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                words = line.split(None, 2)
                if len(words) < 3:
                    print(f"FAIL survivor premises: unreadable line in {MISSES}: {line.strip()}")
                    return 1
                misses[(words[0], words[1])] = words[2].strip()

    os.makedirs(options.out, exist_ok=True)
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    runs = [entry for entry in bench["plusargs"] if options.only in (None, run_name(entry))]
    if not runs:
        print(f"FAIL survivor premises: no run named {options.only}")
        return 1

    def simulate(plusargs):
        name = run_name(plusargs)
        log = os.path.join(options.out, name + ".log")
        args = f"{plusargs} +period_ns={period}"
        command = template.format(top=bench["top"], files=shlex.quote(file_list), args=args)
        with open(log + ".cmd", "w") as handle:
            handle.write(command + "\n")
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=600).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        with open(log, errors="replace") as handle:
            text = handle.read()
        return name, status, text, log

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for name, status, text, log in pool.map(simulate, runs):
            lines = text.splitlines()
            premise_fails = [line for line in lines if line.startswith("PREMISE FAIL")]
            listed = []
            for (run, premise), reason in misses.items():
                if run != name or options.expect_fail:
                    continue
                found = [line for line in premise_fails if line.startswith(f"PREMISE FAIL {premise} ")]
                if found:
                    listed.append(premise)
                    print(f"MISS survivor premises {name}: {premise}, {len(found)} failures, listed: {reason}")
                else:
                    failures += 1
                    print(f"FAIL survivor premises {name}: listed miss {premise} no longer fails; update {MISSES}")
            premise_fails = [line for line in premise_fails if line.split()[2] not in listed]
            bench_pass = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
            missing = [pattern for pattern in COUNT_LINES if not any(re.match(pattern, line) for line in lines)]
            passed = status == 0 and bench_pass and not premise_fails and not missing
            if options.expect_fail:
                if passed or options.expect_fail not in text:
                    failures += 1
                    print(f"FAIL survivor premises case {name}: the run did not fail with '{options.expect_fail}' "
                          f"(exit {status}); see {log}")
                else:
                    print(f"PASS survivor premises case {name}: failed as expected with '{options.expect_fail}'")
                continue
            counts = [line for line in lines if line.startswith("PREMISE ") and not line.startswith("PREMISE FAIL")]
            if passed:
                top = [line for line in counts if line.startswith("PREMISE end_seen")]
                extra = f", listed misses: {' '.join(listed)}" if listed else ""
                print(f"PASS survivor premises {name}: {top[0].split(': ', 1)[1]}{extra}")
            else:
                failures += 1
                reasons = []
                if status != 0:
                    reasons.append(f"exit {status}")
                if not bench_pass:
                    reasons.append("no BENCH PASS")
                if premise_fails:
                    reasons.append(f"{len(premise_fails)} premise failures, first: {premise_fails[0]}")
                if missing:
                    reasons.append(f"{len(missing)} count lines missing")
                print(f"FAIL survivor premises {name}: {'; '.join(reasons)}; see {log}")
            with open(os.path.join(options.out, name + ".counts"), "w") as handle:
                handle.write("\n".join(counts) + "\n")

    if failures:
        print(f"FAIL survivor premises: {failures} of {len(runs)} runs")
        return 1
    print(f"PASS survivor premises: {len(runs)} of {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
