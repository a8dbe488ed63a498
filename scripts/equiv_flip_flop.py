#!/usr/bin/env python3
"""Copy of a flat netlist for an equivalence run, with one scan flop renamed and its stored value inverted.

Usage: equiv_flip_flop.py NETLIST OUT INSTANCE NEW_NAME

A metal-only ECO can take a spare scan flop that stores the complement of the RTL register that it implements (the
flop's QN is the register's value, so its D takes the complement of the next state), under a name that the RTL
does not know. The copy gives the flop the RTL register's name and puts an inverter on each of its D and SI inputs
and on its QN output. The flop then stores the register's own value, and the copy's function at its ports is the
netlist's, for every input and every start state (the two start states differ only in that flop's stored value, and
map one to one). The script stops if the instance is not found exactly once, or is not a two-input scan flop with
CLK, D, SE, SI and QN.
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    netlist, out, instance, new_name = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\n\s*)(\w+)\s+" + re.escape(instance) + r"\s*\((.*?)\);", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"FAIL equivalence copy: instance {instance} found {len(found)} times in {netlist}")
        return 1
    indent, cell, body = found[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*([^\s()]+)\s*\)", body))
    if not cell.startswith("SDFH") or set(pins) != {"CLK", "D", "SE", "SI", "QN"}:
        print(f"FAIL equivalence copy: {instance} is {cell} with pins {sorted(pins)}, not a scan flop with QN")
        return 1
    inverter = "INVx1_ASAP7_75t_R"
    tag = "equiv_flip"
    cells = (
        f"{indent}{inverter} {tag}_d (.A({pins['D']}), .Y({tag}_d_n));"
        f"{indent}{inverter} {tag}_si (.A({pins['SI']}), .Y({tag}_si_n));"
        f"{indent}{cell} \\{new_name} (.CLK({pins['CLK']}), .D({tag}_d_n), .QN({tag}_qn_n), .SE({pins['SE']}),"
        f" .SI({tag}_si_n));"
        f"{indent}{inverter} {tag}_qn (.A({tag}_qn_n), .Y({pins['QN']}));"
    )
    text = pattern.sub(lambda match: cells, text, count=1)
    wires = f"\n wire {tag}_d_n;\n wire {tag}_si_n;\n wire {tag}_qn_n;"
    first_wire = text.find("\n wire ")
    if first_wire < 0:
        print(f"FAIL equivalence copy: no wire declarations in {netlist}")
        return 1
    text = text[:first_wire] + wires + text[first_wire:]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"equivalence copy: {instance} ({cell}) as \\{new_name} with its stored value inverted, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
