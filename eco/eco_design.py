"""Generate the design.json of an ECO source tree, naming the files copied into it."""

import json
import os
import sys

tree = sys.argv[1]
path = os.path.join(tree, "design.json")
design = json.load(open(path))


def copied(name):
    if os.path.exists(os.path.join(tree, name)):
        return os.path.normpath(os.path.join(tree, name))
    return name


# Files outside the copy (specification, flow, constraints) keep their own paths.
design["files"] = [copied(name) for name in design["files"]]
design["inc"] = [copied(name) for name in design["inc"]]
design["model"] = copied(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [copied(name) for name in design["bench"][key]]
for macro in design["macros"]:
    macro["model"] = copied(macro["model"])

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
