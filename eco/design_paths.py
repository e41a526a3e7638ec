"""Prefix the file paths of a copied design.json with the copy's folder."""

import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench[key]]
for key in ("spec", "model"):
    design[key] = moved(design[key])

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
