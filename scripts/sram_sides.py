#!/usr/bin/env python3
"""Both sides of each SRAM from sign-off's timing tables: the worst setup slack into its pins and out of
it (paths that start at the macro). Reads one or more sta.tsv files (label=path) and writes a table in
ps, one row a macro. A table without setup rows, or a macro without a path on either side, fails."""
import argparse
import re
import sys


def sides(path):
    found = {}
    rows = 0
    with open(path) as file:
        for line in file:
            if not line.startswith("slack\tmax\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            rows += 1
            value = float(fields[4]) * 1000.0
            for index, side in ((5, 0), (6, 1)):
                match = re.match(r"^(.*\.u_mem)/", fields[index])
                if match:
                    macro = match.group(1)
                    entry = found.setdefault(macro, [None, None])
                    if entry[side] is None or value < entry[side]:
                        entry[side] = value
    if not rows:
        raise SystemExit(f"{path}: no setup rows")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=sta.tsv")
    args = parser.parse_args()
    columns = []
    for item in args.tables:
        label, _, path = item.partition("=")
        columns.append((label, sides(path)))
    macros = sorted(set().union(*(found.keys() for _, found in columns)))
    if not macros:
        raise SystemExit("no SRAM paths in the tables")
    header = ["SRAM"] + [f"{label} {side}" for label, _ in columns for side in ("in", "out")]
    rows = []
    for macro in macros:
        row = [macro]
        for label, found in columns:
            entry = found.get(macro)
            if entry is None or None in entry:
                raise SystemExit(f"{label}: {macro} lacks a path on one side")
            row += [f"{entry[0]:.1f}", f"{entry[1]:.1f}"]
        rows.append(row)
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
