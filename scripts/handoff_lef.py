#!/usr/bin/env python3
"""LEF view of the block for the chip, from the router's abstract.

The signal pins stay as the abstract gives them. Each supply becomes one pin
with a port at every bump site of its net, made of the M9 straps under the
16 um pad. M1 to M8 are obstructed over the whole block, and M9 wherever
the block has straps outside the pads.
"""

import argparse
import re
import sys

UNITS = 1000
SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def to_units(text):
    return int(round(float(text) * UNITS))


def microns(value):
    return ("%.3f" % (value / UNITS)).rstrip("0").rstrip(".")


def read_abstract(path):
    """Header lines, macro lines up to the first pin, signal pin blocks, supply shapes and M9 obstructions."""
    lines = open(path).read().splitlines()
    head = []
    signal_pins = []
    supplies = {}
    obstructions = []
    size = None
    index = 0
    while index < len(lines) and not lines[index].strip().startswith("PIN "):
        words = lines[index].split()
        if words[:1] == ["SIZE"]:
            size = (to_units(words[1]), to_units(words[3]))
        head.append(lines[index])
        index += 1
    if size is None or not any(line.strip().startswith("MACRO ") for line in head):
        raise Unreadable("%s: no MACRO with a SIZE ahead of the pins" % path)
    macro = head_macro(head)
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["PIN"]:
            name = words[1]
            end = index
            while lines[end].split() != ["END", name]:
                end += 1
                if end == len(lines):
                    raise Unreadable("%s: pin %s has no END" % (path, name))
            block = lines[index:end + 1]
            use = next((line.split()[1] for line in block if line.split()[:1] == ["USE"]), "SIGNAL")
            if use in SUPPLY_USES:
                supplies[name] = (use, shapes_of(block, path))
            else:
                signal_pins.append(block)
            index = end + 1
        elif words[:1] == ["OBS"]:
            end = index
            while lines[end].split() != ["END"]:
                end += 1
                if end == len(lines):
                    raise Unreadable("%s: OBS has no END" % path)
            obstructions = shapes_of(lines[index:end + 1], path)
            index = end + 1
        elif words == ["END", macro]:
            break
        else:
            index += 1
    if not signal_pins or not supplies:
        raise Unreadable("%s: %d signal pins and %d supply pins" % (path, len(signal_pins), len(supplies)))
    return head, size, signal_pins, supplies, obstructions


def shapes_of(block, path):
    shapes = []
    layer = None
    for line in block:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) != 5:
                raise Unreadable("%s: cannot read %s" % (path, line.strip()))
            shapes.append((layer,) + tuple(to_units(word) for word in words[1:5]))
    return shapes


def read_pads(path, pad_size):
    """Bump sites as {net: [(x, y)]}: the feed points under one pad share its y and lie within its width,
    the straps at both of its edges included."""
    sites = {}
    for line in open(path):
        found = re.match(r"^\s*(\w+)\s*=\s*\[(.*)\]\s*$", line)
        if not found:
            continue
        points = [(to_units(x), to_units(y)) for layer, x, y in
                  re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', found.group(2)) if layer == "M9"]
        if not points:
            raise Unreadable("%s: %s has no feed point on M9" % (path, found.group(1)))
        groups = []
        for x, y in sorted(points, key=lambda point: (point[1], point[0])):
            if groups and groups[-1][-1][1] == y and x - groups[-1][0][0] <= pad_size:
                groups[-1].append((x, y))
            else:
                groups.append([(x, y)])
        sites[found.group(1)] = [((group[0][0] + group[-1][0]) // 2, group[0][1]) for group in groups]
    if not sites:
        raise Unreadable("%s: no feed points" % path)
    return sites


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def subtract(rect, box):
    if not overlap(rect, box):
        return [rect]
    x0, y0, x1, y1 = rect
    pieces = []
    if y0 < box[1]:
        pieces.append((x0, y0, x1, box[1]))
    if box[3] < y1:
        pieces.append((x0, box[3], x1, y1))
    middle_y0, middle_y1 = max(y0, box[1]), min(y1, box[3])
    if x0 < box[0]:
        pieces.append((x0, middle_y0, box[0], middle_y1))
    if box[2] < x1:
        pieces.append((box[2], middle_y0, x1, middle_y1))
    return pieces


def rect_line(rect, indent):
    return "%sRECT %s ;" % (indent, " ".join(microns(value) for value in rect))


def head_macro(head):
    return next(line.split()[1] for line in head if line.strip().startswith("MACRO "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("--sources", required=True, help="bump feed points of each supply (TOML)")
    parser.add_argument("--pad-size", type=float, default=16.0, help="side of a bump pad, um")
    parser.add_argument("--pin-layer", default="M9")
    parser.add_argument("--blocked", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"],
                        help="layers obstructed over the whole block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pad = to_units(args.pad_size)
    try:
        head, size, signal_pins, supplies, obstructions = read_abstract(args.abstract)
        sites = read_pads(args.sources, pad)
    except (Unreadable, OSError, ValueError, IndexError) as problem:
        print("handoff_lef: %s" % problem)
        return 2

    straps = {net: [shape[1:] for shape in shapes if shape[0] == args.pin_layer]
              for net, (use, shapes) in supplies.items()}
    pads = {net: [(x - pad // 2, y - pad // 2, x + pad // 2, y + pad // 2) for x, y in points]
            for net, points in sites.items()}
    problems = []
    for net in sorted(set(pads) - set(supplies)):
        problems.append("bump sites of %s, which the abstract has no supply pin for" % net)
    for net in sorted(set(supplies) - set(pads)):
        problems.append("supply %s has no bump site" % net)
    for net, boxes in pads.items():
        for box in boxes:
            if box[0] < 0 or box[1] < 0 or box[2] > size[0] or box[3] > size[1]:
                problems.append("%s pad at %s um is not inside the block" % (net, [microns(v) for v in box]))
            for other, rects in straps.items():
                if other != net and any(overlap(rect, box) for rect in rects):
                    problems.append("%s pad at %s um lies over a %s strap" % (net, [microns(v) for v in box], other))

    # each pad is one bump: two pads that overlap mean that the feed points were grouped wrongly
    every_pad = sorted((box, net) for net, boxes in pads.items() for box in boxes)
    for index, (box, net) in enumerate(every_pad):
        for other_box, other in every_pad[index + 1:]:
            if overlap(box, other_box):
                problems.append("%s pad at %s um overlaps the %s pad at %s um"
                                % (net, [microns(v) for v in box], other, [microns(v) for v in other_box]))

    ports = {}
    for net in sorted(pads):
        ports[net] = []
        for box in pads[net]:
            pieces = [clip(rect, box) for rect in straps.get(net, []) if overlap(rect, box)]
            if not pieces:
                problems.append("%s pad at %s um has no %s strap under it" % (net, [microns(v) for v in box], args.pin_layer))
            ports[net].append(sorted(set(pieces)))
    if problems:
        for problem in problems:
            print("handoff_lef: PROBLEM %s" % problem)
        return 1

    top = [shape[1:] for shape in obstructions if shape[0] == args.pin_layer]
    top += [rect for rects in straps.values() for rect in rects]
    every_pad = [box for boxes in pads.values() for box in boxes]
    for box in every_pad:
        top = [piece for rect in top for piece in subtract(rect, box)]
    top = sorted(set(top))

    lines = list(head)
    for block in signal_pins:
        lines.extend(block)
    for net in sorted(ports):
        use = supplies[net][0]
        lines += ["  PIN %s" % net, "    DIRECTION INOUT ;", "    USE %s ;" % use]
        for pieces in ports[net]:
            lines += ["    PORT", "      CLASS BUMP ;", "      LAYER %s ;" % args.pin_layer]
            lines += [rect_line(piece, "        ") for piece in pieces]
            lines.append("    END")
        lines.append("  END %s" % net)
    lines.append("  OBS")
    for layer in args.blocked:
        lines += ["    LAYER %s ;" % layer, rect_line((0, 0) + size, "      ")]
    lines.append("    LAYER %s ;" % args.pin_layer)
    lines += [rect_line(rect, "      ") for rect in top]
    lines += ["  END", "END %s" % head_macro(head), "", "END LIBRARY", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("handoff_lef: %d signal pins; %s; %d obstructions on %s outside the pads"
          % (len(signal_pins), ", ".join("%s %d bump sites" % (net, len(ports[net])) for net in sorted(ports)),
             len(top), args.pin_layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
