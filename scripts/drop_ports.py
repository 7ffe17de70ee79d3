#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some ports of its top turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(arguments.top), text, re.S)
    if not header:
        print("drop_ports: no module %s in %s" % (arguments.top, arguments.netlist))
        return 2
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        print("drop_ports: module %s has no endmodule" % arguments.top)
        return 2

    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in arguments.port]
    missing = sorted(set(arguments.port) - set(ports))
    if missing:
        print("drop_ports: no port %s on %s" % (", ".join(missing), arguments.top))
        return 2

    body = text[header.end():body_end]
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
        if wire.search(body):
            replacement = ""
        else:
            replacement = r"\1wire\2%s;" % port
        body, count = declaration.subn(replacement, body, count=1)
        if count != 1:
            print("drop_ports: no declaration of %s found" % port)
            return 2

    new_header = "module %s (%s);" % (arguments.top, ",\n    ".join(kept))
    with open(arguments.output, "w") as output:
        output.write(text[:header.start()] + new_header + body + text[body_end:])
    print("drop_ports: %s written without %s" % (arguments.output, ", ".join(arguments.port)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
