#!/usr/bin/env python3
"""Constraints of the block for the chip, and the variants that its timing models and their check read."""

import argparse
import os
import re
import sys

HELPER = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
LOCAL_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")


class Unusable(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise Unusable("%s: cannot read the line %s" % (path, line.strip()))
        arrivals[fields[0]] = fields[1]
    if not arrivals:
        raise Unusable("%s: no clock" % path)
    return arrivals


def inline(path, arrivals, used):
    lines = []
    for line in open(path).read().splitlines():
        if HELPER.match(line):
            lines += ["# the block's clock trees are built, so its clocks are propagated",
                      "set_propagated_clock [all_clocks]"]
            continue
        local = LOCAL_SOURCE.match(line)
        if local:
            lines.extend(inline(os.path.join(os.path.dirname(path), local.group(1)), arrivals, used))
            continue
        if re.match(r"^\s*source\b", line):
            raise Unusable("%s sources a file that is not written in: %s" % (path, line.strip()))
        if "mean_clock_arrival" in line:
            raise Unusable("%s: mean_clock_arrival gives a number that is not frozen here: %s" % (path, line.strip()))

        def frozen(found):
            clock = found.group(1)
            if clock not in arrivals:
                raise Unusable("%s: no register chosen for clock %s" % (path, clock))
            used.add(clock)
            pin = arrivals[clock]
            if not pin:
                return "[list -clock %s]" % clock
            return "[list -clock %s -reference_pin [get_pins {%s}]]" % (clock, pin)

        lines.append(ARRIVAL.sub(frozen, line))
    return lines


def freeze(args):
    arrivals = read_arrivals(args.arrivals)
    used = set()
    lines = inline(args.sdc, arrivals, used)
    if not used:
        raise Unusable("%s calls at_mean_arrival nowhere" % args.sdc)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("handoff_sdc: %s frozen with %s" % (args.sdc, ", ".join("%s at %s" % (clock, arrivals[clock] or "its port")
                                                                   for clock in sorted(used))))


def nodrive(args):
    lines = open(args.sdc).read().splitlines()
    kept = [line for line in lines if not re.match(r"^\s*set_driving_cell\b", line)]
    if len(kept) == len(lines):
        raise Unusable("%s has no set_driving_cell line" % args.sdc)
    with open(args.out, "w") as out:
        out.write("\n".join(kept) + "\n")
    print("handoff_sdc: %d set_driving_cell lines left out of %s" % (len(lines) - len(kept), args.sdc))


def commands(text):
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def ports(args):
    # A reference pin lies inside the block, so both sides count port delays from the clock's edge.
    # The reset's bound ignores clock latency, which a timing model has no way to show, so the
    # comparison times the reset's setup like any other input's.
    flat = []
    wrapper = []
    references = 0
    for command in commands(open(args.sdc).read()):
        if re.search(r"-reference_pin\s", command):
            references += 1
            command = re.sub(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", command)
        if re.match(r"^\s*set_max_delay\b.*-ignore_clock_latency.*\[get_ports", command):
            continue
        # the library that write_sdc names is the slow one, which a fast session does not load
        command = re.sub(r"^(\s*set_driving_cell\b.*?)\s-library\s+\S+", r"\1", command)
        flat.append(command)
        if re.search(r"\[get_(pins|cells|lib_cells|nets)\b", command) or re.match(r"^\s*current_design\b", command):
            continue
        wrapper.append(command)
    if not references:
        raise Unusable("%s has no port delay with a reference pin" % args.sdc)
    for path, lines in ((args.flat, flat), (args.wrapper, wrapper)):
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
    print("handoff_sdc: %d reference pins taken off; %d commands for the layout, %d for the wrapper"
          % (references, len(flat), len(wrapper)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("freeze", help="write in the sourced files, and the register that each "
                            "at_mean_arrival call chose on the routed layout")
    step.add_argument("sdc")
    step.add_argument("--arrivals", required=True, help="clock and chosen register pin, a line each")
    step.add_argument("--out", required=True)
    step = steps.add_parser("nodrive", help="leave out the set_driving_cell lines")
    step.add_argument("sdc")
    step.add_argument("--out", required=True)
    step = steps.add_parser("ports", help="constraints for comparing the layout with its model at the ports")
    step.add_argument("sdc", help="SDC written by write_sdc")
    step.add_argument("--flat", required=True)
    step.add_argument("--wrapper", required=True)
    args = parser.parse_args()
    try:
        {"freeze": freeze, "nodrive": nodrive, "ports": ports}[args.step](args)
    except (Unusable, OSError) as problem:
        print("handoff_sdc: %s" % problem)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
