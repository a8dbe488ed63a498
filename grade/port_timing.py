#!/usr/bin/env python3
"""Worst port timing of a block's Liberty models, by port group, for comparing two deliveries of the block.

Usage: port_timing.py MODEL.lib [MODEL.lib ...]

For each model it prints, for each port group, the largest setup and hold that its inputs ask at the clock pin and
the largest and smallest clock-to-output of its outputs, each at the first point of its delay or constraint table
(the smallest input slew and load); transition tables are left out. A model with no such arc for a group prints '-' there; a file with no pin at all stops it with an
error.
"""
import re
import sys

GROUPS = [
    ("stream inputs", r"^(s_axis_tdata|s_axis_tvalid|s_axis_tlast|m_axis_tready)"),
    ("stream outputs", r"^(m_axis_tdata|m_axis_tvalid|m_axis_tlast|s_axis_tready)"),
    ("register port inputs", r"^(reg_req|reg_we|reg_addr|reg_wdata)"),
    ("register port outputs", r"^(reg_ack|reg_rdata)"),
    ("scan", r"^scan_"),
]
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TYPE = re.compile(r"timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|\w+)\s*\(")
FIRST = re.compile(r'values\("\s*([-0-9.eE]+)')
DELAYS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read(path):
    """{pin: [(timing_type, first value), ...]} of every timing arc in the model."""
    arcs = {}
    pin = None
    kind = None
    table = None
    with open(path) as lines:
        for line in lines:
            found = PIN.match(line)
            if found:
                pin = found.group(1)
                arcs.setdefault(pin, [])
                kind = None
                continue
            found = TYPE.search(line)
            if found:
                kind = found.group(1)
                continue
            found = FIRST.search(line)
            if found:
                if pin is not None and kind is not None and table in DELAYS:
                    arcs[pin].append((kind, float(found.group(1))))
                table = None
                continue
            found = TABLE.match(line)
            if found:
                table = found.group(1)
    if not arcs:
        raise SystemExit(f"{path}: no pin found")
    return arcs


def summary(arcs):
    rows = []
    for name, pattern in GROUPS:
        setup, hold, output = [], [], []
        for pin, entries in arcs.items():
            if not re.match(pattern, pin):
                continue
            for kind, value in entries:
                if kind.startswith("setup"):
                    setup.append(value)
                elif kind.startswith("hold"):
                    hold.append(value)
                elif kind in ("rising_edge", "falling_edge"):
                    output.append(value)
        rows.append((name, max(setup, default=None), max(hold, default=None), min(output, default=None),
                     max(output, default=None)))
    return rows


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        print(path)
        print(f"  {'ports':24s} {'setup ps':>9s} {'hold ps':>9s} {'out min':>9s} {'out max':>9s}")
        for name, setup, hold, low, high in summary(read(path)):
            print(f"  {name:24s} {show(setup):>9s} {show(hold):>9s} {show(low):>9s} {show(high):>9s}")


if __name__ == "__main__":
    main()
