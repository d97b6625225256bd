#!/usr/bin/env python3
# Copy of a netlist with one scan connection tied low, for the negative runs

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Tie one pin of one cell to 1'b0 in a netlist copy.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--pin", choices=["flop-si", "clock-gate-se"], required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        print(f"break_chain: missing netlist {arguments.netlist}")
        return 1
    with open(arguments.netlist) as stream:
        text = stream.read()

    # flop in the middle of the file, or the first clock gate
    if arguments.pin == "flop-si":
        cell_pattern, pin = r"SDFH", "SI"
    else:
        cell_pattern, pin = r"ICG", "SE"
    candidates = [match for match in INSTANCE.finditer(text) if re.match(cell_pattern, match.group(1))]
    if not candidates:
        print(f"break_chain: no {cell_pattern} cell in {arguments.netlist}")
        return 1
    chosen = candidates[len(candidates) // 2] if pin == "SI" else candidates[0]

    body = chosen.group(3)
    tied, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", body)
    if count != 1:
        print(f"break_chain: {chosen.group(2)} has no single {pin} connection")
        return 1
    start, end = chosen.span(3)
    with open(arguments.copy, "w") as stream:
        stream.write(text[:start] + tied + text[end:])
    print(f"break_chain: {pin} of {chosen.group(2).lstrip(chr(92))} tied low in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
