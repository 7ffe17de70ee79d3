#!/usr/bin/env python3
"""Contents of the block's GDS against its routed DEF.

The GDS must have the design as its only top cell, every master of the DEF
with as many instances in it, a layout in every master except those the kit
ships without one, and a layout in every via cell. Runs in KLayout's Python.
"""

import argparse
import collections
import fnmatch
import sys

import klayout.db as db

from check_supplies import plain


def read_components(path):
    design = None
    masters = collections.Counter()
    vias = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("COMPONENTS", "VIAS") and section is None:
                section = words[0]
            elif words[:2] == ["END", section]:
                if section == "COMPONENTS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section == "VIAS" and words[0] == "-":
                vias.append(plain(words[1]))
    if design is None or not masters:
        raise ValueError("%s: no DESIGN or no COMPONENTS" % path)
    return design, masters, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--empty", nargs="*", default=[],
                        help="masters that the kit ships without a layout (patterns)")
    args = parser.parse_args()

    try:
        design, masters, vias = read_components(args.def_file)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as problem:
        print("check_gds: cannot read: %s" % problem)
        return 2

    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        problems.append("top cells %s, not %s alone" % (tops, design))
        top = None
    else:
        top = layout.top_cell()
    placed = collections.Counter()
    if top is not None:
        for instance in top.each_inst():
            placed[instance.cell.name] += instance.size()
    empty = []
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            problems.append("master %s is not in the GDS" % master)
            continue
        if placed[master] != count:
            problems.append("master %s: %d instances in the DEF, %d in the GDS" % (master, count, placed[master]))
        if cell.bbox().empty():
            if any(fnmatch.fnmatch(master, pattern) for pattern in args.empty):
                empty.append(master)
            else:
                problems.append("master %s has no layout in the GDS" % master)
    for via in vias:
        cell = layout.cell("VIA_" + via) or layout.cell(via)
        if cell is None or cell.bbox().empty():
            problems.append("via %s has no layout in the GDS" % via)

    print("check_gds: %s, %d masters and %d instances as in the DEF, %d vias; without a layout, as the kit ships them: %s"
          % (design, len(masters), sum(masters.values()), len(vias), ", ".join(empty) or "none"))
    for problem in problems[:20]:
        print("check_gds: PROBLEM %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
