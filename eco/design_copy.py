#!/usr/bin/env python3
"""Writes a copy of the design description whose sources are those of a patched copy of the project.

Usage: design_copy.py DESIGN_JSON COPY_DIR [CORE_PERIOD_NS]; the optional period replaces that of clk_core.
"""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))
if len(sys.argv) > 3:
    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1:
        sys.exit("design_copy.py: the design has no single clk_core clock")
    core[0]["period_ns"] = core[0]["target_ns"] = float(sys.argv[3])


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
