#!/usr/bin/env python3
"""Writes the design description of the ECO's patched copy from the block's own."""
import json
import sys

source, output = sys.argv[1], sys.argv[2]
folder = source.rstrip("/") + "/"
with open("design.json") as file:
    design = json.load(file)

design["files"] = [folder + name for name in design["files"]]
design["bench"]["files"] = [folder + name for name in design["bench"]["files"]]
design["bench"]["data"] = [folder + "tests/cases"]
design["model"] = folder + "model/tpe_model.py"

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
