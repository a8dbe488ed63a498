#!/usr/bin/env python3
"""Groups the failing setup endpoints that grade/baseline_timing.tcl lists into path classes by unit and kind.

Usage: classify_paths.py [--named] REPORT.tsv [REPORT.tsv ...]

For each report it prints the corner's WNS and TNS, then one row for each class: the number of failing endpoints,
the worst and total slack, the median number of logic cells, how many of its paths pass a net of fan-out 32 or more
(fo32), and the worst endpoint with its startpoint. A line that
does not parse stops it with an error. Endpoints with positive slack (listed with BASE_SLACK_MAX) are left out of the
classes. With --named it prints instead the worst listed path of each of the plan's one-cycle paths.
"""
import re
import statistics
import sys

UNIT = re.compile(r"^(g_bank\[\d+\]\.u_bank\.u_[A-Za-z0-9_]+|g_bank\[\d+\]\.u_bank|u_[A-Za-z0-9_]+)")
MACRO_OUT = re.compile(r"/rd_out\[\d+\]$")
MACRO_ADDRESS = re.compile(r"/(addr_in\[\d+\]|ce_in|we_in)$")
MACRO_DATA = re.compile(r"/(wd_in|w_mask_in)\[\d+\]$")
REGISTER_OUT = re.compile(r"/(Q|QN|CLK)$")
FANOUT = 32

# The plan's one-cycle paths, by startpoint and endpoint (section "1.0 GHz grade" of the plan)
NAMED = [
    ("sift-down level step, heap macro read to the bank's next address or engine register",
     r"^g_bank\[\d+\]\.u_bank\.u_(even|odd)\.u_macro/rd_out", r"^g_bank\[\d+\]\.u_bank\."),
    ("queue read into the heap macro address",
     r"^g_bank\[\d+\]\.u_bank\.u_queue\.", r"^g_bank\[\d+\]\.u_bank\.u_(even|odd)\.u_macro/(addr_in|ce_in|we_in)"),
    ("inversion engine's offset pass (run offset)", r"^u_inversion\.run_offset", r"^u_inversion\."),
    ("crossbar, into or out of its registers", r"^u_crossbar\.|^u_ingress\.", r"^u_crossbar\.|^g_bank\[\d+\]\.u_bank\.u_queue\."),
    ("queue fill to the ready register and s_axis_tready",
     r".", r"^u_ingress\.(room_all_q|ready_q)|^s_axis_tready$"),
]


def unit(name):
    """The unit of a pin, with the bank number dropped, or 'ports' for a port."""
    found = UNIT.match(name)
    if not found:
        return "ports"
    name = re.sub(r"\[\d+\]", "[n]", found.group(1))
    # The even and odd heap macros of a bank are one class
    return re.sub(r"u_(even|odd)$", "u_even/odd", name)


def start_kind(name):
    if MACRO_OUT.search(name):
        return "macro"
    if "/" not in name:
        return "input port"
    if REGISTER_OUT.search(name):
        return "register"
    raise ValueError(f"startpoint of no known kind: {name}")


def end_kind(name):
    if MACRO_ADDRESS.search(name):
        return "macro address"
    if MACRO_DATA.search(name):
        return "macro data"
    if "/" not in name:
        return "output port"
    if name.endswith("/ENA"):
        return "clock-gate enable"
    if re.search(r"/(RESETN|SETN)$", name):
        return "register reset"
    if re.search(r"/(D|SI|SE)$", name):
        return "register"
    raise ValueError(f"endpoint of no known kind: {name}")


def classify(start, end, fanout):
    units = unit(start), unit(end)
    kind = f"{start_kind(start)} to {end_kind(end)}"
    if "rst" in start or "reset" in start:
        kind += ", reset fan-out"
    where = units[1] if units[0] == units[1] else f"{units[0]} -> {units[1]}"
    return where, kind


def report(path, named=False):
    header = {}
    classes = {}
    worst_named = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("# setup"):
                found = re.match(r"# setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps", line)
                if not found:
                    raise ValueError(f"{path}:{number}: unparsed header: {line}")
                header["wns"], header["tns"] = found.groups()
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 8:
                raise ValueError(f"{path}:{number}: expected 8 fields: {line}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            cells, fanout = int(fields[5]), int(fields[6])
            for name, start_pattern, end_pattern in NAMED:
                if re.search(start_pattern, start) and re.search(end_pattern, end):
                    if name not in worst_named or slack < worst_named[name][0]:
                        worst_named[name] = (slack, start, end, float(fields[7]), cells)
            if not fields[0].startswith("-"):
                continue
            key = classify(start, end, fanout)
            entry = classes.setdefault(key, {"count": 0, "tns": 0.0, "worst": None, "cells": [], "fanout": 0})
            entry["count"] += 1
            entry["fanout"] += fanout >= FANOUT
            entry["tns"] += slack
            entry["cells"].append(cells)
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, start, end)
    if "wns" not in header:
        raise ValueError(f"{path}: no setup header")
    print(f"{path}: setup WNS {header['wns']} ps, TNS {header['tns']} ps, "
          f"{sum(entry['count'] for entry in classes.values())} failing endpoints")
    if named:
        for name, *_ in NAMED:
            if name not in worst_named:
                print(f"  {name}: no listed endpoint")
                continue
            slack, start, end, data, cells = worst_named[name]
            print(f"  {name}: slack {slack:.1f} ps, data path {data:.1f} ps in {cells} cells, {start} -> {end}")
        return
    rows = sorted(classes.items(), key=lambda item: item[1]["worst"][0])
    print(f"  {'unit':52s} {'kind':34s} {'ends':>5s} {'WNS ps':>8s} {'TNS ps':>10s} {'cells':>5s} {'fo32':>5s}  worst")
    for (where, kind), entry in rows:
        slack, start, end = entry["worst"]
        print(f"  {where:52s} {kind:34s} {entry['count']:5d} {slack:8.1f} {entry['tns']:10.1f} "
              f"{statistics.median(entry['cells']):5.0f} {entry['fanout']:5d}  {start} -> {end}")


def main():
    arguments = sys.argv[1:]
    named = "--named" in arguments
    arguments = [argument for argument in arguments if argument != "--named"]
    if not arguments:
        sys.exit(__doc__)
    for path in arguments:
        report(path, named)


if __name__ == "__main__":
    main()
