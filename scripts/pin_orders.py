#!/usr/bin/env python3
"""Pin order of each edge of the block, read from its routed DEF. Supply pins are left out, since the
block's supplies land on bumps."""

import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")
SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def orient(rect, orientation):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turned:
        raise Unreadable("pin orientation %s is not read" % orientation)
    points = [turned[orientation](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def read_def(path):
    """The die and every pin: name, direction, use, and its shapes as (layer, x0, y0, x1, y1) in DEF units."""
    die = None
    units = None
    pins = {}
    section = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable("%s: DIEAREA is not a rectangle" % path)
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            pin = read_pin(statement, path)
            pins[pin["name"]] = pin
            statement = []
    if units is None or die is None:
        raise Unreadable("%s: no UNITS or DIEAREA" % path)
    if not pins:
        raise Unreadable("%s: no PINS section" % path)
    return units, die, pins


def read_pin(words, path):
    if words[0] != "-":
        raise Unreadable("%s: cannot read the pin statement %s" % (path, " ".join(words[:6])))
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    layers = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(words[index + k]) for k in (3, 4, 7, 8)]
            layers.append((words[index + 1], tuple(numbers)))
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            orientation = words[index + 5]
            for layer, rect in layers:
                x0, y0, x1, y1 = orient(rect, orientation)
                pin["shapes"].append((layer, x0 + x, y0 + y, x1 + x, y1 + y))
            layers = []
            index += 6
            continue
        elif word == "PORT":
            layers = []
        index += 1
    if layers:
        raise Unreadable("%s: pin %s has shapes without a placement" % (path, pin["name"]))
    if not pin["shapes"]:
        raise Unreadable("%s: pin %s has no shape" % (path, pin["name"]))
    return pin


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                       ("south", y0 <= die[1]), ("north", y1 >= die[3])) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def signal_pins(units, die, pins):
    """Rows of (name, edge, layer, centre x, centre y, width, height) in um, for every signal pin."""
    rows = []
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise Unreadable("pin %s has %d shapes, not one" % (name, len(pin["shapes"])))
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            raise Unreadable("pin %s touches no edge of the die, or more than one" % name)
        layer, x0, y0, x1, y1 = shape
        rows.append((name, edge, layer, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units,
                     (x1 - x0) / units, (y1 - y0) / units))
    return rows


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def along(row):
    return row[4] if row[1] in ("west", "east") else row[3]


def write_rst(rows, out, source, run):
    heading = "Pin order"
    lines = [heading, "~" * len(heading), ""]
    lines += ["The tables below are generated by ``scripts/pin_orders.py`` from ``%s`` of %s" % (source, run),
              "and are not edited by hand. A position is the pin's centre along its edge, in um from the",
              "die's south-west corner (x on the south and north edges, y on the west and east edges).",
              "The supply pins are the bump sites on M9 in the LEF view.", ""]
    for edge in EDGES:
        members = sorted((row for row in rows if row[1] == edge), key=lambda row: (along(row), natural(row[0])))
        title = "%s edge" % edge.capitalize()
        lines += [title, "^" * len(title), ""]
        if not members:
            lines += ["No pins.", ""]
            continue
        name_width = max(len("pin"), max(len(row[0]) + 4 for row in members))
        rule = "%s  %s  %s" % ("=" * name_width, "=" * 5, "=" * 12)
        lines += [rule, "%-*s  %-5s  %s" % (name_width, "pin", "layer", "position, um"), rule]
        for row in members:
            lines.append("%-*s  %-5s  %12.3f" % (name_width, "``%s``" % row[0], row[2], along(row)))
        lines += [rule, ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rst", help="reStructuredText file to write")
    parser.add_argument("--tsv", help="table of the pins for other scripts")
    parser.add_argument("--run", required=True, help="the layout run that the DEF comes from, as the text names it")
    parser.add_argument("--source", default="6_final.def", help="name of the DEF as the text gives it")
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.def_file)
        rows = signal_pins(units, die, pins)
    except (Unreadable, OSError, ValueError, IndexError) as problem:
        print("pin_orders: %s" % problem)
        return 2

    if args.rst:
        write_rst(rows, args.rst, args.source, args.run)
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("#pin\tedge\tlayer\tx\ty\twidth\theight\n")
            for row in sorted(rows, key=lambda row: natural(row[0])):
                handle.write("%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\n" % row)
    counts = ", ".join("%s %d" % (edge, sum(1 for row in rows if row[1] == edge)) for edge in EDGES)
    print("pin_orders: %d signal pins (%s)" % (len(rows), counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
