#!/usr/bin/env python3
"""Bad copies of the hand-off views, each with one fault that a check must find."""

import argparse
import re
import sys


def move_pin(args):
    lines = open(args.source).read().splitlines()
    start = lines.index("  PIN %s" % args.pin)
    size = next(line for line in lines if line.strip().startswith("SIZE")).split()
    width, height = float(size[1]), float(size[3])
    for index in range(start, len(lines)):
        words = lines[index].replace(";", " ").split()
        if words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            vertical = x0 <= 0 or x1 >= width
            along = (y0 + y1) / 2 if vertical else (x0 + x1) / 2
            length = height if vertical else width
            step = args.distance if along < length / 2 else -args.distance
            if vertical:
                y0, y1 = y0 + step, y1 + step
            else:
                x0, x1 = x0 + step, x1 + step
            lines[index] = "%sRECT %.3f %.3f %.3f %.3f ;" % (lines[index][:len(lines[index]) - len(lines[index].lstrip())],
                                                             x0, y0, x1, y1)
            break
    else:
        raise SystemExit("corrupt: pin %s has no rectangle" % args.pin)
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("corrupt: pin %s moved %.1f um along its edge" % (args.pin, args.distance))


def change_arc(args):
    text = open(args.source).read()
    start = text.index('pin("%s")' % args.pin)
    arc = text.index("timing()", start)
    end = text.index("timing()", arc + 1)

    def shifted(found):
        values = ",".join("%.2f" % (float(value) + args.add) for value in found.group(1).split(","))
        return 'values("%s"' % values

    body = re.sub(r'values\("([-\d.,]+)"', shifted, text[arc:end])
    body = re.sub(r'"\s*,\\\n\s*"([-\d.,]+)', lambda found: '",\\\n "%s' % ",".join(
        "%.2f" % (float(value) + args.add) for value in found.group(1).split(",")), body)
    if body == text[arc:end]:
        raise SystemExit("corrupt: the first arc of %s has no values" % args.pin)
    open(args.out, "w").write(text[:arc] + body + text[end:])
    print("corrupt: %.1f ps added to the first arc of %s" % (args.add, args.pin))


def wrong_supply(args):
    text = open(args.source).read()
    pattern = re.compile(r"(\\%s\S*\s+\((?:[^;]*?)\.VDD\()%s(\))" % (re.escape(args.under), re.escape(args.supply)))
    found = pattern.search(text)
    if not found:
        raise SystemExit("corrupt: no instance under %s on %s" % (args.under, args.supply))
    text = text[:found.start()] + found.group(1) + args.to + found.group(2) + text[found.end():]
    open(args.out, "w").write(text)
    name = found.group(1).split()[0]
    print("corrupt: %s moved from %s to %s" % (name, args.supply, args.to))


def other_reference(args):
    text = open(args.source).read()
    pins = re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)
    if len(set(pins)) < 2:
        raise SystemExit("corrupt: %s has fewer than two reference pins" % args.source)
    first, second = pins[0], next(pin for pin in pins if pin != pins[0])
    open(args.out, "w").write(text.replace("{%s}" % first, "{%s}" % second, 1))
    print("corrupt: the reference pin %s replaced by %s" % (first, second))


def empty_cell(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.source)
    cell = layout.cell(args.cell)
    if cell is None or cell.bbox().empty():
        raise SystemExit("corrupt: %s has no cell %s with a layout" % (args.source, args.cell))
    top = layout.create_cell(args.top)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    for other in [other.cell_index() for other in layout.top_cells() if other.name != args.top]:
        layout.prune_cell(other, -1)
    for layer in layout.layer_indexes():
        cell.shapes(layer).clear()
    layout.write(args.out)
    print("corrupt: %s with the layout of %s taken out" % (args.top, args.cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("pin", help="move a signal pin of a LEF along its edge")
    step.add_argument("--pin", required=True)
    step.add_argument("--distance", type=float, default=100.0)
    step.set_defaults(run=move_pin)
    step = steps.add_parser("arc", help="add a delay to the first arc of a pin of a Liberty model")
    step.add_argument("--pin", required=True)
    step.add_argument("--add", type=float, default=25.0)
    step.set_defaults(run=change_arc)
    step = steps.add_parser("supply", help="move an instance of a power-aware netlist to another supply")
    step.add_argument("--under", required=True, help="hierarchy of the instance, as its name begins")
    step.add_argument("--supply", default="VDD_SW")
    step.add_argument("--to", default="VDD")
    step.set_defaults(run=wrong_supply)
    step = steps.add_parser("reference", help="give an SDC's first port budget another reference pin")
    step.set_defaults(run=other_reference)
    step = steps.add_parser("cell", help="a GDS whose top holds one kit cell with its layout taken out")
    step.add_argument("--cell", required=True)
    step.add_argument("--top", default="otx_top")
    step.set_defaults(run=empty_cell)
    for step in steps.choices.values():
        step.add_argument("source")
        step.add_argument("out")
    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
