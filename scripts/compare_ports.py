#!/usr/bin/env python3
"""Slack at each port of the block: flat timing of the layout against its LEF and Liberty model in a wrapper."""

import argparse
import collections
import re
import sys


class Unreadable(Exception):
    pass


def read_slacks(path):
    ports = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise Unreadable("%s: cannot read the line %s" % (path, line.strip()))
        name, direction, setup, hold = fields
        ports[name] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not ports:
        raise Unreadable("%s: no port" % path)
    return ports


def port_class(name):
    return re.sub(r"\[\d+\]$", "", name)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def shown(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference at a port, ps")
    parser.add_argument("--skip", nargs="*", default=[], help="ports left out, such as clock ports")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", help="report to write as well")
    args = parser.parse_args()

    try:
        flat = read_slacks(args.flat)
        model = read_slacks(args.model)
    except (Unreadable, OSError, ValueError) as problem:
        print("compare_ports: cannot read: %s" % problem)
        return 2

    problems = []
    for name in sorted(set(flat) ^ set(model)):
        problems.append("%s is timed only in the %s" % (name, "layout" if name in flat else "model"))
    classes = collections.OrderedDict()
    compared = 0
    for name in sorted(set(flat) & set(model), key=lambda name: (port_class(name), name)):
        if name in args.skip:
            continue
        if flat[name][0] != model[name][0]:
            problems.append("%s is an %s in the layout and an %s in the model" % (name, flat[name][0], model[name][0]))
        entry = classes.setdefault(port_class(name), {"ports": 0, "setup": ([], [], []), "hold": ([], [], [])})
        entry["ports"] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            mine, theirs = flat[name][index], model[name][index]
            if (mine is None) != (theirs is None):
                problems.append("%s has a %s check only in the %s" % (name, check, "layout" if theirs is None else "model"))
                continue
            if mine is None:
                continue
            compared += 1
            entry[check][0].append(mine)
            entry[check][1].append(theirs)
            entry[check][2].append(theirs - mine)
            if abs(theirs - mine) > args.tolerance:
                problems.append("%s %s slack %.1f ps in the layout, %.1f ps in the model" % (name, check, mine, theirs))
    if not compared:
        problems.append("no port has a slack on both sides")

    header = ("class", "ports", "setup layout", "setup model", "difference", "hold layout", "hold model", "difference")
    rows = []
    for name, entry in classes.items():
        row = [name, str(entry["ports"])]
        for check in ("setup", "hold"):
            mine, theirs, differences = entry[check]
            largest = max(differences, key=abs) if differences else None
            row += [shown(worst(mine)), shown(worst(theirs)), shown(largest)]
        rows.append(row)
    widths = [max(len(header[column]), max(len(row[column]) for row in rows)) for column in range(len(header))]
    lines = ["%s: worst slack of each port class in ps, and the largest model-minus-layout difference of its ports"
             % (args.label or args.model)]
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    every = [difference for entry in classes.values() for check in ("setup", "hold") for difference in entry[check][2]]
    lines.append("%d slacks compared at %d ports, largest difference %.1f ps, tolerance %.1f ps"
                 % (compared, sum(entry["ports"] for entry in classes.values()),
                    max(every, key=abs) if every else 0.0, args.tolerance))
    lines += ["PROBLEM %s" % problem for problem in problems]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
