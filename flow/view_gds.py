import re
import sys

import pya

with open(def_file) as text:
    units = die = None
    for line in text:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = pya.DBox(*(int(value) / units for value in found.groups()))
            break

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print("gds: top cells %s, not %s alone" % (", ".join(tops[:5]), design))
    sys.exit(1)
faults = []
top = layout.top_cell()
if die is None or top.dbbox() != die:
    faults.append("outline %s, the die is %s" % (top.dbbox(), die))

# The macros have no layout in the kit and stand as empty cells, as in the merge.
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
refused = [name for name in empty if not re.fullmatch(allow_empty, name)]
if refused:
    faults.append("cells without layout: %s" % ", ".join(refused))

print("gds: top %s, %s um, %d cells, empty by intent: %s" % (top.name, top.dbbox(), layout.cells(), ", ".join(empty)))
if faults:
    print("gds: " + "; ".join(faults))
    sys.exit(1)
