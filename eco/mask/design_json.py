#!/usr/bin/env python3
# Design description of the patched copy

import json
import sys
from pathlib import Path

# Sign-off runs from the top of the checkout, so every file of the copy is named from there, and the bench reads
# its vector files from the copy too.
copy = Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())


def moved(path):
    return str(copy / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{arguments} +cases={copy / 'tests/cases'}" for arguments in bench["plusargs"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

json.dump(design, sys.stdout, indent=2)
print()
