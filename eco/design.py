#!/usr/bin/env python3
import json
import sys

# design.json with its RTL, bench and model paths moved into the patched copy
source = sys.argv[1]
design = json.load(open("design.json"))


def inside(names):
    return [f"{source}/{name}" for name in names]


design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
design["model"] = f"{source}/{design['model']}"
for key in ("files", "inc", "data"):
    design["bench"][key] = inside(design["bench"][key])
print(json.dumps(design, indent=2))
