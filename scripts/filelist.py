#!/usr/bin/env python3
import json
import sys

design = json.load(open("design.json"))
files = list(design["files"])
for macro in ("sim/models/fakeram7_64x256.v", "sim/models/fakeram_256x128.v", "sim/models/asap7_cells.v"):
    files.append(macro)
if "--bench" in sys.argv:
    files.extend(design["bench"]["files"])
print("\n".join(files))
