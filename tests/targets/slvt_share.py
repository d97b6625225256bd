"""SLVT share of the cells, each level and the whole block, against the specification's 28% (run by openroad -python)."""

import argparse
import sys
from pathlib import Path

import odb

# Cells with a function only. Fill, decap and tap cells are physical-only and are left out,
# because fill comes in every flavour and would swamp the count.
COUNTED = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tile-odb", default="build/flow/rxeq_tile/results/6_final.odb")
parser.add_argument("--top-odb", default="build/flow/rxeq_top/results/6_final.odb")
parser.add_argument("--tile-level", default="rxeq_tile", help="the tile's level, for the table")
parser.add_argument("--top-level", default="rxeq_top", help="the top's level, for the table")
parser.add_argument("--limit", type=float, default=28.0, help="percent")
args = parser.parse_args()


def count(path):
    if not Path(path).is_file():
        print(f"SLVT SHARE FAIL: no database at {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    cells = 0
    slvt = 0
    tiles = 0
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        tiles += master.getName() == "rxeq_tile"
        if master.getType() not in COUNTED:
            continue
        cells += 1
        slvt += master.getName().endswith("_SL")
    return cells, slvt, tiles


tile_cells, tile_slvt, _ = count(args.tile_odb)
top_cells, top_slvt, tiles = count(args.top_odb)
levels = [
    (args.tile_level, tile_cells, tile_slvt),
    (args.top_level, top_cells, top_slvt),
    (f"whole ({tiles} tiles)", tiles * tile_cells + top_cells, tiles * tile_slvt + top_slvt),
]

print(f"tile   {args.tile_odb}")
print(f"top    {args.top_odb}")
print("level             cells      SLVT   share")
failures = []
for name, cells, slvt in levels:
    share = 100.0 * slvt / cells if cells else 100.0
    print(f"{name:<16} {cells:>7} {slvt:>9} {share:>6.2f}%")
    if not cells or share > args.limit:
        failures.append(f"{name} at {share:.2f}%")
if not tiles:
    failures.append("no rxeq_tile instance in the top")

passed = not failures
verdict = "PASS" if passed else "FAIL: " + ", ".join(failures)
print(f"SLVT SHARE {verdict} (limit {args.limit:g}%)")
sys.exit(0 if passed else 1)
