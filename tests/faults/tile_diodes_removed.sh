#!/bin/sh
# deliberate layout fault: the routed tile's layout loses every antenna
# diode, which the strict antenna check with wires on the tile's inputs
# must report
set -eu
gds=build/flow/tile/results/ihp-sg13g2/djt_tile/base/6_final.gds
"${PYTHON_EXE:-python3}" - "$gds" <<'PY'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
removed = 0
for cell in list(layout.each_cell()):
    if cell.name.startswith("sg13g2_antenna"):
        removed += len(list(cell.each_parent_inst()))
        layout.delete_cell(cell.cell_index())
if not removed:
    raise SystemExit("no antenna diode in the layout")
layout.write(sys.argv[1])
print(f"{removed} antenna diodes removed")
PY
