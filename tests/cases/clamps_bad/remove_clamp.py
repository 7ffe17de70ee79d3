#!/usr/bin/env python3
"""Copies a flat netlist with its first clamp cell replaced by a wire from the clamp's data pin."""

import re
import sys

CLAMP = re.compile(r"^(\s*)(AND2|OR2)\w*\s+(\\\S+\s|\S+)\s*\([^;]*;", re.M)


def main():
    if len(sys.argv) != 3:
        print("usage: remove_clamp.py NETLIST OUTPUT")
        return 2
    text = open(sys.argv[1]).read()
    for match in CLAMP.finditer(text):
        name = match.group(3).strip().lstrip("\\")
        if not re.search(r"[./]u_clamp$", name):
            continue
        data = re.search(r"\.A\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(0))
        output = re.search(r"\.Y\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(0))
        if not data or not output:
            print("remove_clamp: cannot read the pins of %s" % name)
            return 2
        wire = "%sassign %s = %s;" % (match.group(1), output.group(1).rstrip() + " ", data.group(1).rstrip() + " ")
        with open(sys.argv[2], "w") as copy:
            copy.write(text[:match.start()] + wire + text[match.end():])
        print("remove_clamp: %s removed, its data net %s" % (name, data.group(1).strip().lstrip("\\")))
        return 0
    print("remove_clamp: no clamp in %s" % sys.argv[1])
    return 2


if __name__ == "__main__":
    sys.exit(main())
