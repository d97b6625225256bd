"""Bad copies of hand-off views, which the read-back checks must refuse."""

import argparse
import re
import sys


def truncated_lef(source, target):
    # Cut in the middle of the pin list, as a copy stopped halfway would be.
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(text[: len(text) // 2])


def empty_cell_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    empty = layout.create_cell("handoff_empty")
    top.insert(db.CellInstArray(empty.cell_index(), db.Trans()))
    layout.write(target)


def foreign_layer_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    top.shapes(layout.layer(200, 0)).insert(db.DBox(1, 1, 2, 2))
    layout.write(target)


def swapped_pins(source, target):
    # The names of the first two pins on the south edge change places.
    with open(source) as file:
        lines = file.readlines()
    south = [index for index, line in enumerate(lines) if line.startswith("south ")][:2]
    if len(south) < 2:
        raise SystemExit(f"{source} has fewer than two south pins")
    first, second = (lines[index].split() for index in south)
    first[4], second[4] = second[4], first[4]
    for index, words in zip(south, (first, second)):
        lines[index] = "%-6s %10s %10s %-3s %s %s\n" % tuple(words)
    with open(target, "w") as file:
        file.writelines(lines)


def other_period_report(source, target):
    # The report as the other grade's period would have written it.
    with open(source) as file:
        text = file.read()

    def other(match):
        period = float(match.group(2))
        return f"{match.group(1)}{846.2 if abs(period - 903.3) < 0.05 else 903.3:.1f} ps"

    text, count = re.subn(r"^(period (?:SS|FF): clk_core at )([0-9.]+) ps", other, text, flags=re.M)
    if count != 2:
        raise SystemExit(f"{source} has {count} period lines, two expected")
    with open(target, "w") as file:
        file.write(text)


def moved_pin_lef(source, target):
    # The first signal pin's first shape one track (0.048 um) further along its edge.
    with open(source) as file:
        lines = file.readlines()
    for index, line in enumerate(lines):
        if line.strip() == "USE SIGNAL ;":
            break
    else:
        raise SystemExit(f"{source} has no signal pin")
    while not lines[index].strip().startswith("RECT"):
        index += 1
    words = lines[index].split()
    x1, y1, x2, y2 = (float(word) for word in words[1:5])
    lines[index] = "        RECT  %g %g %g %g ;\n" % (round(x1 + 0.048, 4), y1, round(x2 + 0.048, 4), y2)
    with open(target, "w") as file:
        file.writelines(lines)


def swapped_clock_groups(source, target):
    # The first pin with timing groups of two related pins gets them in the other order, as the
    # writer gave them before it sorted them.
    with open(source) as file:
        lines = file.read().split("\n")
    for start, line in enumerate(lines):
        found = re.match(r"^(\s+)pin\(\"[^\"]+\"\) \{$", line)
        if not found:
            continue
        indent = found.group(1)
        end = lines.index(indent + "}", start)
        groups = []
        for index in range(start, end):
            if lines[index] == indent + "  timing() {":
                close = lines.index(indent + "  }", index)
                related = re.search(r'related_pin : "([^"]+)"', "\n".join(lines[index:close]))
                groups.append((related.group(1) if related else "", index, close + 1))
        if len({group[0] for group in groups}) > 1:
            first = groups[0][1]
            blocks = [lines[begin:finish] for _, begin, finish in groups]
            ordered = sorted(range(len(groups)), key=lambda number: groups[number][0], reverse=True)
            lines[first:groups[-1][2]] = [line for number in ordered for line in blocks[number]]
            with open(target, "w") as file:
                file.write("\n".join(lines))
            return
    raise SystemExit(f"{source} has no pin with timing groups of two related pins")


def main():
    makers = {
        "truncated-lef": truncated_lef,
        "empty-cell-gds": empty_cell_gds,
        "foreign-layer-gds": foreign_layer_gds,
        "swapped-pins": swapped_pins,
        "other-period-report": other_period_report,
        "moved-pin-lef": moved_pin_lef,
        "swapped-clock-groups": swapped_clock_groups,
    }
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(makers))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    makers[args.kind](args.source, args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
