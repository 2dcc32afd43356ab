#!/usr/bin/env python3
"""Write the design description of a speed grade: design.json with the clk_core period and target of the grade."""
import json
import sys

source, period, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
with open(source) as file:
    design = json.load(file)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit(f"grade design: {source} has {len(clocks)} clk_core entries, not one")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
