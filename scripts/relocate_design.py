#!/usr/bin/env python3
"""Writes a design.json whose RTL, bench, model and specification paths name a copy of the sources."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: relocate_design.py DESIGN_JSON COPY_PATH_FROM_ROOT")
source, prefix = sys.argv[1:]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix.rstrip('/')}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
