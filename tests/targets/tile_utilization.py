"""Tile utilization against the specification's 58% (run by openroad -python)."""

import argparse
import sys
from pathlib import Path

import odb

# Utilization is the area of every standard cell with a function (logic, flops, clock and
# repair buffers, ties) over the core area. Fill, decap and tap cells are left out. The
# floorplan sizes the core from the synthesized netlist before the taps go in, so counting
# them would move the figure away from the one that the outline is derived from.
COUNTED = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", default="build/flow/rxeq_tile/results/6_final.odb")
parser.add_argument("--target", type=float, default=58.0, help="percent")
parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points either side")
args = parser.parse_args()

if not Path(args.odb).is_file():
    print(f"TILE UTILIZATION FAIL: no database at {args.odb}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# cell area by class
areas = {}
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    area = master.getWidth() * master.getHeight() / units / units
    areas[kind] = areas.get(kind, 0.0) + area
    counts[kind] = counts.get(kind, 0) + 1

core = block.getCoreArea()
core_area = core.dx() * core.dy() / units / units
cell_area = sum(areas.get(kind, 0.0) for kind in COUNTED)
cells = sum(counts.get(kind, 0) for kind in COUNTED)
utilization = 100.0 * cell_area / core_area

print(f"database      {args.odb}")
print(f"core          {core.dx() / units:.3f} x {core.dy() / units:.3f} um, {core_area:.1f} um2")
print(f"cells         {cells}, {cell_area:.1f} um2")
for kind in sorted(set(areas) - set(COUNTED)):
    print(f"not counted   {kind}: {counts[kind]} cells, {areas[kind]:.1f} um2")
print(f"utilization   {utilization:.2f}% (target {args.target:g}% +- {args.tolerance:g} points)")

passed = abs(utilization - args.target) <= args.tolerance
print(f"TILE UTILIZATION {'PASS' if passed else 'FAIL'}: {utilization:.2f}%")
sys.exit(0 if passed else 1)
