"""Channels between the tiles of the top against the specification's 10 um (run by openroad -python)."""

import argparse
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", default="build/flow/rxeq_top/results/6_final.odb")
parser.add_argument("--limit", type=float, default=10.0, help="widest channel, um")
parser.add_argument("--tiles", type=int, default=16)
args = parser.parse_args()

if not Path(args.odb).is_file():
    print(f"TILE CHANNELS FAIL: no database at {args.odb}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# tiles west to east
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "rxeq_tile"]
tiles.sort(key=lambda inst: inst.getBBox().xMin())
failures = []
if len(tiles) != args.tiles:
    failures.append(f"{len(tiles)} rxeq_tile instances, {args.tiles} expected")
rows = {inst.getBBox().yMin() for inst in tiles}
if len(rows) > 1:
    failures.append(f"tiles on {len(rows)} rows")

# gap from each tile's east edge to the next tile's west edge
print(f"database  {args.odb}")
print("west        east        channel um")
widths = []
for west, east in zip(tiles, tiles[1:]):
    width = (east.getBBox().xMin() - west.getBBox().xMax()) / units
    widths.append(width)
    print(f"{west.getName():<11} {east.getName():<11} {width:.3f}")
    if width < 0:
        failures.append(f"{west.getName()} overlaps {east.getName()} by {-width:.3f} um")
    elif width > args.limit:
        failures.append(f"{west.getName()} to {east.getName()}: {width:.3f} um, limit {args.limit:g} um")

for failure in failures:
    print(f"fail  {failure}")
passed = not failures
summary = f"{len(tiles)} tiles, widest channel {max(widths):.3f} um" if widths else f"{len(tiles)} tiles"
print(f"TILE CHANNELS {'PASS' if passed else 'FAIL'}: {summary} (limit {args.limit:g} um)")
sys.exit(0 if passed else 1)
