import re
import sys

import pya

# Read back by klayout -b -r flow/views_gds.py -rd gds=GDS -rd facts=FACTS -rd empty=REGEX, where FACTS is
# the Tcl file that the LEF session wrote from the database, and REGEX names the masters without layout.
empty_masters = empty
with open(facts) as handle:
    text = handle.read()
die = [float(value) for value in re.search(r"^set die_um \{(\S+) (\S+)\}", text, re.M).groups()]
with open(facts.replace("bwv_facts.tcl", "bwv_masters.txt")) as handle:
    masters = set(handle.read().split())

layout = pya.Layout()
layout.read(gds)
failures = 0


def expect(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


tops = [cell.name for cell in layout.top_cells()]
expect(tops == ["bwv"], f"one top cell, bwv: {tops}")
names = {cell.name for cell in layout.each_cell()}
missing = sorted(masters - names)
expect(not missing, f"{len(masters) - len(missing)} of {len(masters)} masters of the database have a cell: missing {missing[:5]}")
empty = sorted(name for name in masters & names if layout.cell(name).bbox().empty())
unexpected = [name for name in empty if not re.fullmatch(empty_masters, name)]
expect(not unexpected, f"no master cell is empty but {empty_masters}: {unexpected[:5]}")
print(f"NOTE empty cells, without layout in the kit: {' '.join(empty)}")

if tops == ["bwv"]:
    top = layout.top_cell()
    box = top.dbbox()
    expect(abs(box.width() - die[0]) < 1e-3 and abs(box.height() - die[1]) < 1e-3,
           f"top cell {box.width():.3f} x {box.height():.3f} um against the die's {die[0]} x {die[1]} um")
    placed = sum(1 for _ in top.each_inst())
    expect(placed > 0, f"{placed} placements in the top cell")

print("FLOW GDS read back" if not failures else f"FLOW GDS read-back: {failures} failures")
sys.exit(1 if failures else 0)
