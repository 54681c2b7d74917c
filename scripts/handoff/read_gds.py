# Read-back of a hand-off GDS in KLayout: its top cell and bounding box against the
# level's DEF die area, and the cells that have no layout
#   klayout -zz -r scripts/handoff/read_gds.py -rd gds=FILE -rd def_file=FILE -rd top=NAME -rd empty=A,B
import re
import sys

import klayout.db as db

# KLayout hands a comma-separated value over as a list
try:
    empty
except NameError:
    empty = ""


def fail(message):
    print(f"FAIL GDS {top}: {message}")
    sys.exit(1)


def die_area(path):
    units = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    break
                return units, db.DBox(*(int(value) / units for value in match.groups()))
    fail(f"no UNITS or DIEAREA in the header of {path}")


units, die = die_area(def_file)
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected {top}")
box = layout.top_cell().dbbox()
blank = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
expected = sorted(filter(None, empty.split(",") if isinstance(empty, str) else empty))

print(f"GDS {gds}: top cell {top}, {layout.cells()} cells, database unit {layout.dbu} um")
print(f"  bounding box {box}, DEF die area {die} ({def_file})")
print(f"  cells without layout: {', '.join(blank) or 'none'}")

# One database unit of the DEF is the grid step
step = 1.0 / units
problems = []
for name, found, wanted in zip(("left", "bottom", "right", "top"),
                               (box.left, box.bottom, box.right, box.top),
                               (die.left, die.bottom, die.right, die.top)):
    if abs(found - wanted) > step / 2:
        problems.append(f"{name} edge at {found:.4f} um, die at {wanted:.4f} um")
if blank != expected:
    problems.append(f"cells without layout {blank}, expected {expected}")
if problems:
    fail("; ".join(problems))
print(f"PASS GDS {top}")
