#!/usr/bin/env python3
"""Pins of the block's LEF view against its routed DEF.

Every signal pin of the DEF must stand in the LEF with the same direction,
layer, edge and rectangle, and the LEF must have no other signal pin. Each
supply pin must have a port at every bump site of its net, on the DEF's
straps of that net, and the LEF's size must be the die's.
"""

import argparse
import sys

from handoff_lef import Unreadable as LefUnreadable, read_pads, to_units
from pin_orders import Unreadable as DefUnreadable, edge_of, read_def

REPORTED = 20


def read_lef(path):
    """Size, and each pin's direction, use and ports, each port a list of (layer, x0, y0, x1, y1) in nm."""
    size = None
    pins = {}
    pin = None
    port = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (to_units(words[1]), to_units(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            port = []
            pin["ports"].append(port)
        elif port is not None and words[0] == "LAYER":
            layer = words[1]
        elif port is not None and words[0] == "RECT":
            port.append((layer,) + tuple(to_units(word) for word in words[1:5]))
        elif words[0] == "END" and port is not None and len(words) == 1:
            port = None
        elif words[0] == "END" and pin is not None and len(words) == 2 and pins.get(words[1]) is pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if size is None or not pins:
        raise LefUnreadable("%s: no SIZE or no pin" % path)
    return size, pins


def within(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--sources", required=True, help="bump feed points of each supply (TOML)")
    parser.add_argument("--pad-size", type=float, default=16.0)
    args = parser.parse_args()

    try:
        size, lef_pins = read_lef(args.lef)
        units, die, def_pins = read_def(args.def_file)
        sites = read_pads(args.sources, to_units(args.pad_size))
    except (LefUnreadable, DefUnreadable, OSError, ValueError, IndexError) as problem:
        print("check_lef_pins: cannot read: %s" % problem)
        return 2
    if units != 1000:
        print("check_lef_pins: the DEF has %d units a micron; this check reads 1000" % units)
        return 2

    problems = []
    if size != (die[2] - die[0], die[3] - die[1]) or die[:2] != (0, 0):
        problems.append("LEF size %s differs from the die %s" % (size, die))
    signals = 0
    supplies = 0
    for name, pin in sorted(def_pins.items()):
        theirs = lef_pins.get(name)
        if theirs is None:
            problems.append("pin %s of the DEF is not in the LEF" % name)
            continue
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            if theirs["use"] != pin["use"]:
                problems.append("supply %s is USE %s in the LEF and %s in the DEF" % (name, theirs["use"], pin["use"]))
            straps = pin["shapes"]
            half = to_units(args.pad_size) // 2
            pads = [(x - half, y - half, x + half, y + half) for x, y in sites.get(name, [])]
            if len(theirs["ports"]) != len(pads):
                problems.append("supply %s has %d ports in the LEF and %d bump sites" % (name, len(theirs["ports"]), len(pads)))
            for port in theirs["ports"]:
                for shape in port:
                    if not any(shape[0] == strap[0] and within(shape[1:], strap[1:]) for strap in straps):
                        problems.append("supply %s: LEF rectangle %s lies on no strap of the DEF" % (name, shape))
                if not any(all(within(shape[1:], pad) for shape in port) for pad in pads):
                    problems.append("supply %s: a LEF port lies under no bump site" % name)
            continue
        signals += 1
        if theirs["direction"] != pin["direction"]:
            problems.append("pin %s is %s in the LEF and %s in the DEF" % (name, theirs["direction"], pin["direction"]))
        shapes = [shape for port in theirs["ports"] for shape in port]
        if len(shapes) != 1 or len(pin["shapes"]) != 1:
            problems.append("pin %s has %d LEF and %d DEF shapes, not one each" % (name, len(shapes), len(pin["shapes"])))
            continue
        if shapes[0] != pin["shapes"][0]:
            mine, lef = pin["shapes"][0], shapes[0]
            problems.append("pin %s: DEF %s on the %s edge, LEF %s on the %s edge"
                            % (name, mine, edge_of(mine, die), lef, edge_of(lef, die)))
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append("pin %s of the LEF is not in the DEF" % name)

    print("check_lef_pins: %d signal pins and %d supplies compared" % (signals, supplies))
    for problem in problems[:REPORTED]:
        print("check_lef_pins: PROBLEM %s" % problem)
    if len(problems) > REPORTED:
        print("check_lef_pins: %d more problems" % (len(problems) - REPORTED))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
