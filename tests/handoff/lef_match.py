"""A speed grade's LEF abstract and pin order against release 1.0's: the same outline, pins, obstructions and order."""

import argparse
import re
import sys

# A threshold-voltage swap may bring an implant layer into the obstructions, which does not
# matter to chip routing, so only metal and via layers are compared there.
ROUTING_LAYER = re.compile(r"^(M|V)\d+$")


def read_macro(path, macro):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not match:
        raise SystemExit(f"LEF MATCH FAIL: no complete macro {macro} in {path}")
    body = match.group(1)

    def statement(keyword):
        found = re.search(r"^\s*%s\s+([^;]*);" % keyword, body, re.M)
        return " ".join(found.group(1).split()) if found else None

    outline = {
        "CLASS": statement("CLASS"),
        "SIZE": statement("SIZE"),
        "ORIGIN": statement("ORIGIN") or "0 0",
        "FOREIGN": statement("FOREIGN"),
        "SYMMETRY": statement("SYMMETRY"),
    }
    if outline["SIZE"] is None:
        raise SystemExit(f"LEF MATCH FAIL: {macro} has no SIZE in {path}")

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", shapes(pin))

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = [shape for shape in shapes(obstruction.group(1) if obstruction else "")
                    if ROUTING_LAYER.match(shape[0])]
    return outline, pins, obstructions


def shapes(text):
    """Each RECT or POLYGON as (layer, kind, coordinates), sorted."""
    found = []
    layer = None
    for line in text.split(";"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["RECT"], ["POLYGON"]):
            found.append((layer, words[0], tuple(round(float(word), 4) for word in words[1:])))
    return sorted(found)


def read_pins(path):
    rows = []
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                rows.append(tuple(line.split()))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--level", required=True, help="the grade's level, for the messages")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--release-lef", required=True)
    parser.add_argument("--release-pins", required=True)
    args = parser.parse_args()

    outline, pins, obstructions = read_macro(args.lef, args.macro)
    release_outline, release_pins, release_obstructions = read_macro(args.release_lef, args.macro)
    problems = []

    changed = [f"{key} {outline[key]} against {release_outline[key]}" for key in outline
               if outline[key] != release_outline[key]]
    if changed:
        problems.append("another outline (" + "; ".join(changed) + ")")

    missing = sorted(set(release_pins) - set(pins))
    extra = sorted(set(pins) - set(release_pins))
    common = sorted(set(pins) & set(release_pins))
    turned = [name for name in common if pins[name][:2] != release_pins[name][:2]]
    moved = [name for name in common if pins[name][2] != release_pins[name][2]]
    if missing:
        problems.append(f"{len(missing)} of release 1.0's pins missing ({', '.join(missing[:4])})")
    if extra:
        problems.append(f"{len(extra)} pins that release 1.0 does not have ({', '.join(extra[:4])})")
    if turned:
        problems.append(f"{len(turned)} pins of another direction or use ({', '.join(turned[:4])})")
    if moved:
        problems.append(f"{len(moved)} pins of another shape ({', '.join(moved[:4])})")
    if not release_pins:
        problems.append(f"no pins read from {args.release_lef}")

    if obstructions != release_obstructions:
        problems.append(f"other obstructions on the routing layers ({len(obstructions)} shapes against "
                        f"{len(release_obstructions)})")

    order = read_pins(args.pins)
    release_order = read_pins(args.release_pins)
    if order != release_order:
        differing = [index for index in range(min(len(order), len(release_order))) if order[index] != release_order[index]]
        first = f", first at row {differing[0] + 1} ({' '.join(order[differing[0]])})" if differing else ""
        problems.append(f"another pin order ({len(order)} rows against {len(release_order)}{first})")

    signal = sum(1 for pin in pins.values() if pin[1] not in ("POWER", "GROUND"))
    print(f"{args.level}: {args.macro} {outline['SIZE']} at origin {outline['ORIGIN']}, {len(pins)} pins "
          f"({signal} signal), {len(obstructions)} obstruction shapes on routing layers, {len(order)} rows of pin order")
    if problems:
        print("LEF MATCH FAIL: " + "; ".join(problems))
        return 1
    print(f"LEF MATCH PASS: {args.level} matches 1.0's outline and {len(pins)} pins, its obstructions and its pin order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
