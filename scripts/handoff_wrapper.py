#!/usr/bin/env python3
"""Writes a wrapper module with the ports of the block's netlist and one instance of the block."""

import argparse
import re
import sys


def read_ports(path, top):
    text = open(path).read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise SystemExit("handoff_wrapper: %s has no module %s" % (path, top))
    ports = []
    for found in re.finditer(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", module.group(1), re.M):
        for name in found.group(3).split(","):
            ports.append((found.group(1), (found.group(2) or "").replace(" ", ""), name.strip()))
    if not ports:
        raise SystemExit("handoff_wrapper: module %s of %s declares no port" % (top, path))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="otx_top")
    parser.add_argument("--wrapper", default="otx_top_wrapper")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VDD_SW", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = [port for port in read_ports(args.netlist, args.top) if port[2] not in args.supplies]
    with open(args.out, "w") as out:
        out.write("module %s (\n" % args.wrapper)
        out.write(",\n".join("  %s %s%s" % (direction, width + " " if width else "", name)
                             for direction, width, name in ports))
        out.write("\n);\n\n")
        out.write("  %s %s (\n" % (args.top, args.instance))
        out.write(",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports))
        out.write("\n  );\n\nendmodule\n")
    print("handoff_wrapper: %s with %d ports around %s" % (args.wrapper, len(ports), args.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
