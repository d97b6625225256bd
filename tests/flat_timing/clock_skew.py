#!/usr/bin/env python3
"""Clock insertion at every register of both clocks, and clk_core skew over every clk_core register of the top
and its tiles, from the flat func sessions."""

import argparse
import os
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


CLOCKS = ("clk_core", "hclk")


class Failure(Exception):
    pass


def grade():
    """The top level and the clk_core period in ps that make's check_env passes."""
    values = {}
    for name in ("TOP_LEVEL", "CORE_PERIOD_PS"):
        values[name] = os.environ.get(name, "")
        if not values[name]:
            raise Failure(f"{name} is not set (make passes the grade's levels and period)")
    try:
        return values["TOP_LEVEL"], float(values["CORE_PERIOD_PS"])
    except ValueError:
        raise Failure(f"CORE_PERIOD_PS is not a number: {values['CORE_PERIOD_PS']!r}")


def arguments(top_level):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=f"build/flat_timing/{top_level}", help="the folder of flat_timing.py")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tiles", type=int, default=16, help="rxeq_tile instances expected in the top")
    parser.add_argument("--max-insertion-ps", type=float, default=600.0)
    parser.add_argument("--max-skew-ps", type=float, default=100.0)
    return parser.parse_args()


def arrivals(folder, sources, period):
    """{clock: {pin: arrival in ps}} from one func session, which must have ended at the period asked, be newer
    than its inputs and hold registers of every clock."""
    table, results = folder / "arrivals.tsv", folder / "results.txt"
    for path in (table, results):
        if not path.is_file():
            raise Failure(f"no {path}: run flat_timing.py first")
        if any(source.stat().st_mtime > path.stat().st_mtime for source in sources):
            raise Failure(f"{path} is older than its inputs: run flat_timing.py again")
    found = {clock: {} for clock in CLOCKS}
    lines = table.read_text().splitlines()
    if not lines or lines[0] != "clock\tpin\tarrival_ps":
        raise Failure(f"{table} has no header of a clock, a pin and an arrival")
    for number, line in enumerate(lines[1:], 2):
        try:
            clock, pin, value = line.split("\t")
            arrival = float(value)
        except ValueError:
            raise Failure(f"{table} line {number} is not a clock, a pin and a number: {line!r}")
        if clock not in found:
            raise Failure(f"{table} line {number} names clock {clock!r}, not one of {', '.join(CLOCKS)}")
        if pin in found[clock]:
            raise Failure(f"{table} line {number} repeats {pin}")
        found[clock][pin] = arrival
    counted = dict(line.partition(" ")[::2] for line in results.read_text().splitlines())
    try:
        timed = float(counted["period_ps"])
    except (KeyError, ValueError):
        raise Failure(f"{results} has no number for period_ps")
    if abs(timed - period) > 0.05:
        raise Failure(f"the session in {folder} timed clk_core at {timed:g} ps, and CORE_PERIOD_PS is {period:g}")
    for clock, pins in found.items():
        if not pins:
            raise Failure(f"{table} holds no {clock} register")
        if counted.get(f"registers_{clock}") != str(len(pins)):
            raise Failure(f"{table} holds {len(pins)} {clock} registers, and {results} says "
                          f"{counted.get(f'registers_{clock}')}")
    return found, counted.get("tiles", "").split()


def columns(pins, by_corner):
    """Minimum, mean, maximum and spread of the arrivals at pins, at each corner."""
    row = ""
    for found in by_corner:
        values = [found[pin] for pin in pins]
        row += f" {min(values):8.1f} {statistics.mean(values):7.1f} {max(values):7.1f} {max(values) - min(values):7.1f}"
    return row


def main():
    top_level, period = grade()
    options = arguments(top_level)
    out = Path(options.out) if Path(options.out).is_absolute() else ROOT / options.out
    listing = out / "sessions" / "sources.txt"
    if not listing.is_file():
        raise Failure(f"no {listing}: run flat_timing.py first")
    sources = [Path(line) for line in listing.read_text().splitlines() if line]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        raise Failure("inputs of the sessions are gone: " + ", ".join(missing))

    both, tiles = {}, None
    for corner in options.corners:
        both[corner], tiles = arrivals(out / "sessions" / f"func_{corner}", sources, period)
    for clock in CLOCKS:
        pins = set(both[options.corners[0]][clock])
        for corner in options.corners:
            if set(both[corner][clock]) != pins:
                raise Failure(f"the corners time different {clock} registers ({corner}: {len(both[corner][clock])}, "
                              f"{options.corners[0]}: {len(pins)})")
    measured = {corner: both[corner]["clk_core"] for corner in options.corners}
    pins = set(measured[options.corners[0]])
    if len(tiles) != options.tiles:
        raise Failure(f"the sessions found {len(tiles)} tiles, expected {options.tiles}")

    # registers by the tile instance that holds them, or top
    groups = {name: [] for name in ["top"] + tiles}
    for pin in pins:
        first = pin.split("/", 1)[0]
        groups[first if first in groups and "/" in pin else "top"].append(pin)
    empty = [name for name, members in groups.items() if not members]
    if empty:
        raise Failure("no clk_core register in " + ", ".join(empty))
    sizes = {len(groups[tile]) for tile in tiles}
    if len(sizes) != 1:
        raise Failure(f"the tiles hold different numbers of registers: {sorted(sizes)}")

    print(f"Clock arrival at every register of {top_level}, func mode, from the port of its clock")
    print("(late arrival of the rising edge with the OCV derate, in ps; skew is judged on clk_core only)")
    print()
    print(f"{'corner':6} {'clock':8} {'registers':>9} {'min':>7} {'mean':>7} {'insertion':>9} {'skew':>7}  latest register")
    failures = []
    for corner in options.corners:
        for clock in CLOCKS:
            found = both[corner][clock]
            values = list(found.values())
            insertion, skew = max(values), max(values) - min(values)
            latest, earliest = max(found, key=found.get), min(found, key=found.get)
            print(f"{corner:6} {clock:8} {len(values):9} {min(values):7.1f} {statistics.mean(values):7.1f} "
                  f"{insertion:9.1f} {f'{skew:.1f}' if clock == 'clk_core' else '-':>7}  {latest}")
            if insertion > options.max_insertion_ps:
                failures.append(f"{corner}: {clock} insertion {insertion:.1f} ps over {options.max_insertion_ps:g}, "
                                f"at {latest}")
            if clock == "clk_core" and skew > options.max_skew_ps:
                failures.append(f"{corner}: clk_core skew {skew:.1f} ps over {options.max_skew_ps:g}, "
                                f"from {earliest} ({found[earliest]:.1f}) to {latest} ({found[latest]:.1f})")

    print()
    header = "".join(f" {corner + ' min':>8} {'mean':>7} {'max':>7} {'spread':>7}" for corner in measured)
    print("clk_core registers")
    print(f"{'registers of':12} {'count':>6}{header}")
    for name in ["top"] + tiles:
        print(f"{name:12} {len(groups[name]):6}" + columns(groups[name], measured.values()))
    print()

    # the top's registers by unit, for each clock
    for clock in CLOCKS:
        units = {}
        for pin in groups["top"] if clock == "clk_core" else both[options.corners[0]][clock]:
            name = pin.split("/", 1)[0].replace("\\", "")
            units.setdefault(name.split(".", 1)[0] if "." in name else "other", []).append(pin)
        print(f"{clock} registers of the top")
        print(f"{'top unit':16} {'count':>6}{header}")
        for name in sorted(units):
            by_corner = [both[corner][clock] for corner in options.corners]
            print(f"{name:16} {len(units[name]):6}" + columns(units[name], by_corner))
        print()
    if failures:
        print(f"CLOCK SKEW FAIL: {len(failures)} figures over their limits")
        for failure in failures:
            print("  " + failure)
        return 1
    print(f"CLOCK SKEW PASS: insertion of {' and '.join(CLOCKS)} at most {options.max_insertion_ps:g} ps and "
          f"clk_core skew at most {options.max_skew_ps:g} ps at {', '.join(options.corners)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"CLOCK SKEW FAIL: {failure}")
        sys.exit(1)
