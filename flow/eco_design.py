#!/usr/bin/env python3
# ==============================================================================
# eco_design.py : design.json of the patched copy
# ==============================================================================
# eco_design.py ROOT SOURCE OUT
# OUT is the copy's design.json with every path from the project's root, as
# the sign-off command reads it. The copy keeps its own for its testbench.

import json
import os
import sys

root, source = (os.path.abspath(path) for path in sys.argv[1:3])
output = sys.argv[3]
prefix = os.path.relpath(source, root)

with open(os.path.join(source, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    if not os.path.exists(os.path.join(source, path)):
        sys.exit("eco_design: %s is not in the patched copy" % path)
    return os.path.join(prefix, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
