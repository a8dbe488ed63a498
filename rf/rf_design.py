#!/usr/bin/env python3
"""Turns a copy's design description into the register-file derivative's: the heap wrapper and its macro.

Usage: rf_design.py DESIGN_JSON > OUT_JSON
"""
import json
import sys

design = json.load(open(sys.argv[1]))
files = [path.replace("rtl/sram_128x64.sv", "rtl/regfile_128x64.sv") for path in design["files"]]
if files == design["files"]:
    sys.exit("rf_design.py: the description names no rtl/sram_128x64.sv")
design["files"] = files
if "fakeram7_128x64" not in design["macros"]:
    sys.exit("rf_design.py: the description names no fakeram7_128x64")
design["macros"] = ["fakeregfile_128x64" if macro == "fakeram7_128x64" else macro for macro in design["macros"]]
json.dump(design, sys.stdout, indent=2)
print()
