"""Port timing of a level's hand-off views against its netlist, at one corner."""

import argparse
import hashlib
import json
import math
import sys

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
GROUPS = [("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")]


def read_session(path):
    pins = {"lef_pin": {}, "lib_pin": {}, "early_lib_pin": {}, "netlist_pin": {}, "supply": {}, "bound": {}}
    slacks = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in pins:
                pins[words[0]][words[1]] = words[2]
            elif words[0] == "slack":
                name, direction, setup, hold = words[1:5]
                slacks[name] = (direction, float(setup), float(hold))
    return pins, slacks


def pin_differences(label, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} LEF pins missing from the {label} ({', '.join(missing[:4])})")
    if extra:
        problems.append(f"{len(extra)} {label} pins not in the LEF ({', '.join(extra[:4])})")
    if turned:
        problems.append(f"{len(turned)} pins of another direction in the {label} ({', '.join(turned[:4])})")
    return problems


def signoff_figures(path, corner, database):
    """Worst port slacks (ps) that a sign-off report of this database gives for mode func at this corner."""
    with open(path) as file:
        report = json.load(file)
    digest = hashlib.sha256()
    with open(database, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in report.get("inputs", {}).values():
        raise SystemExit(f"PORT TIMING FAIL: {path} is a sign-off report of another database than {database}")
    figures = {}
    code = SIGNOFF_CORNERS[corner]
    for item in report["checks"]["slack"]["items"]:
        check, mode, item_corner = (item["name"].split("/") + ["", ""])[:3]
        if mode != "func" or item_corner != code:
            continue
        value = float(item["text"].split()[0]) * 1000.0
        startpoint = item["text"].split(", ", 1)[1].split(" to ")[0] if ", " in item["text"] else ""
        if check in ("output_setup", "output_hold"):
            figures[("output", check.split("_")[1])] = value
        elif check in ("setup", "hold") and "/" not in startpoint:
            # The worst path of the whole block starts at a port, so it is
            # also the worst path from the inputs.
            figures[("input", check)] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(SIGNOFF_CORNERS))
    parser.add_argument("--view", required=True, help="output of view_session.tcl")
    parser.add_argument("--netlist", required=True, help="output of netlist_session.tcl")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--signoff", help="sign-off report.json of the routed database")
    parser.add_argument("--database", help="the routed database that the views come from, with --signoff")
    parser.add_argument("--bound", action="append", default=[],
                        help="an input whose SDC bound ignores clock latency, compared as a clocked input")
    args = parser.parse_args()

    view_pins, view_slacks = read_session(args.view)
    netlist_pins, netlist_slacks = read_session(args.netlist)
    label = f"{args.level} {args.corner}"

    # write_timing_model lists the supply pins as inputs.
    problems = []
    for kind, view_name in (("lib_pin", "late Liberty view"), ("early_lib_pin", "early Liberty view")):
        liberty_pins = {name: direction for name, direction in view_pins[kind].items()
                        if name not in view_pins["supply"]}
        problems += pin_differences(view_name, view_pins["lef_pin"], liberty_pins)
    problems += pin_differences("netlist", view_pins["lef_pin"], netlist_pins["netlist_pin"])
    if not view_pins["lef_pin"]:
        problems.append("no LEF pins read")

    # port by port
    rows = {group: [] for group in GROUPS}
    mismatches = []
    for name, (direction, *netlist_values) in sorted(netlist_slacks.items()):
        if name not in view_slacks:
            mismatches.append(f"{name} has no slack from the view")
            continue
        for check, netlist_value, view_value in zip(("setup", "hold"), netlist_values, view_slacks[name][1:]):
            if math.isinf(netlist_value) and math.isinf(view_value):
                continue
            gap = view_value - netlist_value
            rows[(direction, check)].append((name, view_value, netlist_value, gap))
            if not math.isfinite(gap) or abs(gap) > args.tolerance:
                mismatches.append(f"{name} {check} {view_value:.1f} ps from the view, "
                                  f"{netlist_value:.1f} ps from the netlist")
    compared = sum(len(group_rows) for group_rows in rows.values())
    worst_view = {group: min((row[1] for row in group_rows), default=math.inf)
                  for group, group_rows in rows.items()}
    if not compared:
        problems.append("no port slack to compare")
    if mismatches:
        problems.append(f"{len(mismatches)} port slacks differ by more than {args.tolerance:g} ps, "
                        f"first {mismatches[0]}")

    print(f"{label}: {len(view_pins['lef_pin'])} signal pins, {compared} port slacks compared")
    print(f"{'group':14} {'view':>9} {'netlist':>9}  {'worst port':28} {'largest gap':>11}  port")
    for (direction, check), group_rows in rows.items():
        if not group_rows:
            print(f"{direction + ' ' + check:14} {'-':>9} {'-':>9}")
            continue
        worst = min(group_rows, key=lambda row: row[2])
        widest = max(group_rows, key=lambda row: abs(row[3]))
        print(f"{direction + ' ' + check:14} {worst_view[(direction, check)]:9.1f} {worst[2]:9.1f}  "
              f"{worst[0]:28} {abs(widest[3]):11.1f}  {widest[0]}")

    # A bound that ignores clock latency has no place in a view, whose checks count from the clock
    # pin. Both sessions time such an input without it, and the netlist session gives the bound's
    # own slack.
    for name in args.bound:
        compared = [row for row in rows[("input", "setup")] if row[0] == name]
        bound = float(netlist_pins["bound"].get(name, "nan"))
        if not compared:
            problems.append(f"{name} has no setup slack to compare without its bound")
        else:
            print(f"bound {name}: compared without its bound, setup {compared[0][1]:.1f} ps from the view, "
                  f"{compared[0][2]:.1f} ps from the netlist; the bound itself, which ignores clock latency, "
                  f"is met by {bound:.1f} ps in the netlist")
        if not math.isfinite(bound):
            problems.append(f"the netlist session gives no slack of {name}'s bound")

    if args.signoff:
        if not args.database:
            parser.error("--signoff needs --database")
        figures = signoff_figures(args.signoff, args.corner, args.database)
        if not figures:
            problems.append(f"the sign-off report has no func port figures at {SIGNOFF_CORNERS[args.corner]}")
        for group, value in sorted(figures.items()):
            view_value = worst_view[group]
            gap = view_value - value
            print(f"sign-off {group[0]} {group[1]} {value:.1f} ps, view {view_value:.1f} ps")
            if not math.isfinite(gap) or abs(gap) > args.tolerance:
                problems.append(f"{group[0]} {group[1]} {view_value:.1f} ps from the view against "
                                f"{value:.1f} ps at sign-off")

    if problems:
        print(f"PORT TIMING {label} FAIL: " + "; ".join(problems))
        return 1
    print(f"PORT TIMING {label} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
