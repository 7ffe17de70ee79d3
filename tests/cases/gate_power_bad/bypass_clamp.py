#!/usr/bin/env python3
"""Copies a flat netlist with one clamp cell bypassed: the clamp becomes a buffer from its data pin."""

import argparse
import re
import sys

DEFAULT_CLAMP = r"g_upper[2].u_clamp_east_status.g_bit[1].g_low.u_clamp"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--clamp", default=DEFAULT_CLAMP, help="instance name of the clamp, without escapes")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = re.escape(args.clamp)
    instance = re.compile(r"^(\s*)(AND2|OR2)\w*\s+\\?%s\s*\(([^;]*)\);" % name, re.M)
    found = list(instance.finditer(text))
    if len(found) != 1:
        print("bypass_clamp: %d clamp cells named %s in %s" % (len(found), args.clamp, args.netlist))
        return 2
    match = found[0]
    data = re.search(r"\.A\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
    output = re.search(r"\.Y\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
    if not data or not output:
        print("bypass_clamp: cannot read the pins of %s" % args.clamp)
        return 2
    name_text = "\\" + args.clamp + " " if not re.fullmatch(r"\w+", args.clamp) else args.clamp
    cell = "%s%s %s (.A(%s),\n    .Y(%s));" % (match.group(1), args.buffer, name_text, data.group(1).rstrip() + " ",
                                               output.group(1).rstrip() + " ")
    with open(args.output, "w") as copy:
        copy.write(text[:match.start()] + cell + text[match.end():])
    print("bypass_clamp: %s is now a %s from %s to %s" % (args.clamp, args.buffer, data.group(1).strip(),
                                                          output.group(1).strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
