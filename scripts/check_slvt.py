#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of a DEF."""

import argparse
import glob
import os
import re
import sys

LIMIT_PCT = 32.0
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


class Unreadable(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    classes[master] = "CORE"
                elif master and words[:1] == ["CLASS"]:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                    master = None
    if not classes:
        raise Unreadable("no LEF macro read")
    return classes


def read_components(path):
    masters = []
    inside = False
    declared = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", pending)
            if not match:
                raise Unreadable("unparsed component: " + pending.strip()[:80])
            masters.append(match.group(2))
            pending = ""
        else:
            raise Unreadable("no COMPONENTS section with its END")
    if pending.strip():
        raise Unreadable("component without its closing semicolon: " + pending.strip()[:80])
    if declared is not None and declared != len(masters):
        raise Unreadable("COMPONENTS declares %d and lists %d" % (declared, len(masters)))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files with the cell classes; default the platform's")
    arguments = parser.parse_args()

    try:
        lefs = arguments.lef or [path for path in glob.glob(os.path.join(
            os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef"))
            if "tech" not in os.path.basename(path)]
        classes = read_lef_classes(lefs)
        masters = read_components(arguments.def_file)
    except (OSError, ValueError, Unreadable) as error:
        print("check_slvt: cannot read: %s" % error)
        return 2

    counts = {}
    physical = 0
    macros = 0
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            print("check_slvt: cannot read: no LEF view of %s" % master)
            return 2
        if kind.startswith("BLOCK"):
            macros += 1
            continue
        if kind.startswith(PHYSICAL_CLASSES):
            physical += 1
            continue
        suffix = VT_SUFFIX.search(master)
        if not suffix:
            print("check_slvt: cannot read: no threshold voltage in the name %s" % master)
            return 2
        counts[VT_NAMES[suffix.group(1)]] = counts.get(VT_NAMES[suffix.group(1)], 0) + 1

    cells = sum(counts.values())
    if cells == 0:
        print("check_slvt: cannot read: no standard cell placed")
        return 2
    share = 100.0 * counts.get("SLVT", 0) / cells
    print("check_slvt: %d standard cells (%d macros and %d taps and fill left out)" % (cells, macros, physical))
    for name in sorted(counts):
        print("check_slvt: %-5s %7d  %5.1f %%" % (name, counts[name], 100.0 * counts[name] / cells))
    if share > arguments.limit:
        print("check_slvt: FAIL, SLVT is %.1f %% of the cells, above %.0f %%" % (share, arguments.limit))
        return 1
    print("check_slvt: PASS, SLVT is %.1f %% of the cells, at most %.0f %%" % (share, arguments.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
