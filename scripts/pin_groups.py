#!/usr/bin/env python3
"""Prints the pin order file's groups with their pins' coordinates in a DEF, as an RST table.

Usage: pin_groups.py PIN_ORDER_FILE DEF
"""
import re
import sys


def pin_places(def_path):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    places = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            places[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    return places


def groups(order_path):
    for line in open(order_path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        edge, port = fields[0], fields[1]
        if len(fields) == 2:
            yield edge, port, [port]
            continue
        first, last = int(fields[2]), int(fields[3])
        step = 1 if last >= first else -1
        yield edge, f"{port}[{first}:{last}]", [f"{port}[{bit}]" for bit in range(first, last + step, step)]


def main():
    order_path, def_path = sys.argv[1:3]
    places = pin_places(def_path)
    rows = []
    missing = []
    for edge, label, names in groups(order_path):
        found = [places[name] for name in names if name in places]
        missing += [name for name in names if name not in places]
        if not found:
            continue
        axis = 1 if edge == "north" else 2
        along = [place[axis] for place in found]
        layers = sorted({place[0] for place in found})
        rows.append((edge, label, ", ".join(layers), f"{along[0]:.3f}", f"{along[-1]:.3f}", str(len(found))))
    if missing:
        sys.exit(f"pin_groups.py: {len(missing)} pins of the order file are not in {def_path}, such as {missing[0]}")
    header = ("Edge", "Pins, in order", "Layer", "First (um)", "Last (um)", "Count")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
