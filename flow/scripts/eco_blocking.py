#!/usr/bin/env python3
"""Nets whose M1 or M2 wiring lies over a new cell of an ECO, from the DEF of the patched layout.

A new cell sits in sites that were fill, and the wires that ran over that fill cover its pins.
Held in place, they leave the router no access to those pins, so these nets are routed again
with the ECO's own nets. Clock nets are left out: they stay as they are.
"""

import argparse
import re
from collections import defaultdict

BIN = 2000

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def boxes_by_bin(path):
    bins = defaultdict(list)
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            continue
        box = tuple(int(value) for value in fields[1:])
        for column in range(box[0] // BIN, box[2] // BIN + 1):
            bins[column].append(box)
    return bins


def covers(bins, x0, y0, x1, y1):
    for column in range(x0 // BIN, x1 // BIN + 1):
        for bx0, by0, bx1, by1 in bins.get(column, []):
            if x0 <= bx1 and x1 >= bx0 and y0 <= by1 and y1 >= by0:
                return True
    return False


def statements(text):
    """Each ROUTED or NEW part of a net's wiring, as (layer, rest of the part)."""
    for part in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
        part = part.split("+")[0].strip().rstrip(";")
        fields = part.split(None, 1)
        if fields:
            yield fields[0], fields[1] if len(fields) > 1 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--boxes", required=True, help="new cells: name x0 y0 x1 y1, in DEF units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bins = boxes_by_bin(args.boxes)
    text = open(args.def_path).read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    blocking = []
    for entry in nets.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if "+ USE CLOCK" in entry or name.startswith(("clknet_", "clk_")) or "ROUTED" not in entry:
            continue
        hit = False
        for layer, rest in statements(entry):
            if layer not in ("M1", "M2"):
                continue
            points = []
            last_x = last_y = None
            for x, y in POINT.findall(rest.split("RECT")[0]):
                last_x = int(x) if x != "*" else last_x
                last_y = int(y) if y != "*" else last_y
                points.append((last_x, last_y))
            if not points:
                continue
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            if covers(bins, min(xs) - 20, min(ys) - 20, max(xs) + 20, max(ys) + 20):
                hit = True
                break
        if hit:
            blocking.append(name)
    with open(args.out, "w") as handle:
        handle.write("\n".join(blocking) + ("\n" if blocking else ""))
    print(f"eco blocking: {len(blocking)} nets have M1 or M2 wiring over a new cell")


if __name__ == "__main__":
    main()
