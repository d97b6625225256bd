#!/usr/bin/env python3
# Power of one level by unit, from the instance table of its sign-off power run
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the level")
parser.add_argument("--title", default=None)
args = parser.parse_args()

power_dir = args.signoff / "power"
report = json.loads((args.signoff / "report.json").read_text())
figures = report["figures"]
if "power_mw" not in figures:
    sys.exit(f"{args.signoff}: report has no power figure")

# annotated pins
log = (power_dir / "power.log").read_text()
match = re.search(r"^PINS (\d+)$", log, re.M)
if not match:
    sys.exit(f"{power_dir}/power.log: no PINS line")
pins = int(match.group(1))
unannotated = sum(1 for line in (power_dir / "unannotated.txt").read_text().splitlines() if line.strip())
if pins == 0:
    sys.exit(f"{power_dir}/power.log: no pins counted")

# Cells outside every unit are grouped by what the flow inserted them for.
kinds = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_|cts_|trunk)")),
    ("port buffers", re.compile(r"^(input|output|wrap_pin)\d*")),
    ("timing repair", re.compile(r"^(place|hold|rebuffer|clone|split|repair|eco|gate|wire|max_)")),
    ("physical cells", re.compile(r"^(TAP|PHY_|FILLER|DECAP|FILL)")),
    ("tie cells", re.compile(r"^_\d+__\d+$")),
]


def group_of(instance, cell):
    # The tile keeps its hierarchy, the top's netlist is flat with dotted names.
    unit = re.match(r"(u_\w+?)[./]", instance)
    if unit:
        return unit.group(1)
    for kind, pattern in kinds:
        if pattern.match(instance):
            return kind
    return "logic with generated names"


power = defaultdict(float)
count = defaultdict(int)
macros = defaultdict(int)
lines = (power_dir / "instances.tsv").read_text().splitlines()
if not lines or not lines[0].startswith("instance\tcell"):
    sys.exit(f"{power_dir}/instances.tsv: no header")
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != 6:
        sys.exit(f"{power_dir}/instances.tsv line {number}: {len(fields)} fields")
    instance, cell, _, _, _, total = fields
    group = group_of(instance, cell)
    power[group] += float(total) * 1e3
    count[group] += 1

# Hardened blocks count at their own run's power, which the table above leaves out.
macro_mw = figures.get("macro_power_mw", 0.0)

title = args.title or f"{report.get('top', args.signoff.name)}"
total_mw = figures["power_mw"]
rows = sorted(power.items(), key=lambda item: -item[1])
print(title)
print("~" * len(title))
print()
print(f"Total {total_mw:.2f} mW (internal {figures['internal_power_mw']:.2f}, switching "
      f"{figures['switching_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.3f}, clock "
      f"{figures['clock_power_mw']:.2f}, hardened blocks {macro_mw:.2f}) over a workload of "
      f"{figures['workload_ns']:.0f} ns; {pins - unannotated:,} of {pins:,} pins "
      f"({100.0 * (pins - unannotated) / pins:.1f}%) annotated from the workload.")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - group")
print("     - cells")
print("     - mW")
print("     - share")
for group, value in rows:
    if count[group] and value == 0.0 and group == "physical cells":
        continue
    print(f"   * - {group}")
    print(f"     - {count[group]:,}")
    print(f"     - {value:.3f}")
    print(f"     - {100.0 * value / total_mw:.1f}%")
if macro_mw:
    print("   * - hardened blocks")
    print(f"     - {sum(1 for line in lines[1:] if line.split(chr(9))[1] == 'rxeq_tile'):,}")
    print(f"     - {macro_mw:.3f}")
    print(f"     - {100.0 * macro_mw / total_mw:.1f}%")
