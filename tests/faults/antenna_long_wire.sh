#!/bin/sh
# deliberate layout fault: the sram's layout with a 400 um Metal2 wire on
# input A_DIN[32] and no diode, which the strict antenna check must report
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$root/build/layout_checks"
"${PYTHON_EXE:-python3}" - "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds" \
  "$root/build/layout_checks/antenna_fault.gds" <<'PY'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
metal2 = layout.layer(10, 0)
dbu = layout.dbu
layout.top_cell().shapes(metal2).insert(db.Box(round(432.49 / dbu), round(-400 / dbu), round(432.75 / dbu), round(0.26 / dbu)))
layout.write(sys.argv[2])
PY
