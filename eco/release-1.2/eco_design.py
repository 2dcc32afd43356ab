#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources, with its paths taken from the project root."""
import json
import os
import sys

source, output = sys.argv[1], sys.argv[2]
with open(os.path.join(source, "design.json")) as file:
    design = json.load(file)


def moved(path):
    full = os.path.join(source, path)
    if not os.path.exists(full):
        sys.exit(f"eco design: {full} does not exist")
    return full


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
