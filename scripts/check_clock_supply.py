#!/usr/bin/env python3
"""No always-on register may be clocked through a cell on the switched supply.

The check reads a placed or routed DEF. Every clock pin of a register, and
every other pin that a clock net reaches, is traced back through buffers,
inverters and clock gates to a clock port. A cell's supply is the special net
on its power pin, and its group and place must agree with it.
"""

import argparse
import collections
import glob
import os
import re
import sys

PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PASS_PIN = "A"
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_GATE_PIN = "CLK"
MAX_DEPTH = 64
REPORTED = 40
SECTIONS = ("REGIONS", "COMPONENTS", "SPECIALNETS", "NETS", "GROUPS")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Each master's class and its pins as {pin: (direction, use)}."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    masters[master] = {"class": None, "pins": {}}
                elif master and not pin and words[0] == "CLASS" and len(words) > 1:
                    masters[master]["class"] = words[1]
                elif master and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[master]["pins"][pin] = ["INPUT", "SIGNAL"]
                elif master and pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    masters[master]["pins"][pin][0 if words[0] == "DIRECTION" else 1] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters


def connections(words, start, number):
    """The ( instance pin ) pairs of a net statement up to its first attribute."""
    pairs = []
    index = start
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable("line %d: cannot read the connection at '%s'" % (number, " ".join(words[index:index + 4])))
        pairs.append((plain(words[index + 1]), plain(words[index + 2])))
        index += 4
    return pairs


def read_def(path, group):
    design = {"regions": {}, "components": {}, "special": {}, "nets": {}, "groups": {}}
    counts = {}
    section = None
    skipped = None
    statement = []
    start = 0
    wires = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if skipped:
                if words[:2] == ["END", skipped]:
                    skipped = None
                continue
            if section is None:
                if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                    if words[0] in SECTIONS:
                        section = words[0]
                        counts[section] = [int(words[1]), 0]
                    else:
                        skipped = words[0]
                continue

            # a net's attributes and wires are passed over up to its closing semicolon
            if wires:
                wires = words[-1] != ";"
                continue
            if not statement:
                if words[:2] == ["END", section]:
                    declared, found = counts[section]
                    if declared != found:
                        raise Unreadable("%s: %s declares %d statements and holds %d" % (path, section, declared, found))
                    section = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise Unreadable("line %d: cannot read '%s' in %s" % (number, line.strip()[:80], section))
                start = number
            statement.extend(words)
            if section in ("NETS", "SPECIALNETS") and ("+" in words or words[-1] == ";"):
                kind = "special" if section == "SPECIALNETS" else "nets"
                design[kind][plain(statement[1])] = connections(statement, 2, start)
                counts[section][1] += 1
                wires = words[-1] != ";"
                statement = []
                continue
            if words[-1] != ";":
                continue
            counts[section][1] += 1
            name = plain(statement[1])
            if section == "REGIONS":
                numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                if len(numbers) < 4 or len(numbers) % 4:
                    raise Unreadable("line %d: cannot read the boxes of region %s" % (start, name))
                design["regions"][name] = [tuple(numbers[at:at + 4]) for at in range(0, len(numbers), 4)]
            elif section == "COMPONENTS":
                if len(statement) < 4:
                    raise Unreadable("line %d: cannot read the component %s" % (start, name))
                origin = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in statement:
                        at = statement.index(status)
                        if statement[at + 1] != "(" or statement[at + 4] != ")":
                            raise Unreadable("line %d: cannot read the place of %s" % (start, name))
                        origin = (int(statement[at + 2]), int(statement[at + 3]))
                design["components"][name] = (statement[2], origin)
            elif section == "GROUPS":
                members = []
                for word in statement[2:]:
                    if word in ("+", ";"):
                        break
                    members.append(plain(word))
                design["groups"][name] = members
            statement = []
    if section or skipped or statement or wires:
        raise Unreadable("%s ends inside %s" % (path, section or skipped))
    for needed in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if needed not in counts:
            raise Unreadable("%s: no %s section" % (path, needed))
    if group not in design["regions"] or group not in design["groups"]:
        raise Unreadable("%s: no region and group %s" % (path, group))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"], help="clock ports")
    parser.add_argument("--switched", default="VDD_SW", help="switched supply net, group and region")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files with pin directions and uses; default the platform's cells and macros")
    args = parser.parse_args()

    try:
        lefs = args.lef or [path for path in glob.glob(os.path.join(
            os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef"))
            if "tech" not in os.path.basename(path)]
        masters = read_lef(lefs)
        design = read_def(args.def_file, args.switched)
    except (OSError, ValueError, IndexError, Unreadable) as problem:
        print("check_clock_supply: cannot read: %s" % problem)
        return 2

    components = design["components"]
    unknown = sorted(set(master for master, _ in components.values() if master not in masters))
    if unknown:
        print("check_clock_supply: cannot read: no LEF view of %s" % ", ".join(unknown[:10]))
        return 2

    def pin_use(instance, pin):
        return masters[components[instance][0]]["pins"].get(pin, ["", ""])

    problems = []

    # supplies by the special net on each power pin
    supply = {}
    for net, pairs in design["special"].items():
        for instance, pin in pairs:
            if instance in ("PIN", "*") or instance not in components or pin_use(instance, pin)[1] != "POWER":
                continue
            if supply.get(instance, net) != net:
                problems.append("%s has its power pins on %s and %s" % (instance, supply[instance], net))
            supply[instance] = net
    switched_cells = sum(1 for net in supply.values() if net == args.switched)
    if not switched_cells:
        problems.append("no cell has its power pin on %s" % args.switched)

    members = set(design["groups"][args.switched])
    boxes = design["regions"][args.switched]

    def inside(instance):
        origin = components[instance][1]
        return origin is not None and any(box[0] <= origin[0] < box[2] and box[1] <= origin[1] < box[3]
                                          for box in boxes)

    # drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    net_of = {}
    ports = {}
    for net, pairs in design["nets"].items():
        for instance, pin in pairs:
            if instance == "PIN":
                if pin in args.clocks:
                    driver.setdefault(net, []).append(("PIN", pin))
                ports[net] = pin
                continue
            if instance not in components:
                problems.append("net %s names %s, which is no component" % (net, instance))
                continue
            direction = pin_use(instance, pin)[0]
            if not direction:
                problems.append("%s (%s) has no pin %s" % (instance, components[instance][0], pin))
                continue
            net_of[(instance, pin)] = net
            if direction == "OUTPUT":
                driver.setdefault(net, []).append((instance, pin))
            else:
                loads[net].append((instance, pin))

    def through(instance):
        master = components[instance][0]
        if CLOCK_GATE.match(master):
            return CLOCK_GATE_PIN
        if PASS_CELL.match(master):
            return PASS_PIN
        return None

    # the clock network from the ports; every load on it that passes nothing on is a sink
    sinks = set()
    network = set()
    pending = [net for net, drivers in driver.items() if drivers[0][0] == "PIN"]
    ports_found = set(drivers[0][1] for net, drivers in driver.items() if drivers[0][0] == "PIN")
    for port in args.clocks:
        if port not in ports_found:
            problems.append("no net on the clock port %s" % port)
    while pending:
        net = pending.pop()
        if net in network:
            continue
        network.add(net)
        for instance, pin in loads.get(net, []):
            if through(instance) == pin:
                for out_pin, (direction, _) in masters[components[instance][0]]["pins"].items():
                    if direction == "OUTPUT" and (instance, out_pin) in net_of:
                        pending.append(net_of[(instance, out_pin)])
            else:
                sinks.add((instance, pin))
    for (instance, pin) in net_of:
        if pin_use(instance, pin)[1] == "CLOCK" and not CLOCK_GATE.match(components[instance][0]):
            sinks.add((instance, pin))

    # each net's way back to its clock port: the port and the cells passed, or why there is none
    traced = {}

    def trace(net):
        walked = []
        result = None
        while net not in traced:
            drivers = driver.get(net, [])
            if not drivers and net in ports:
                result = (None, "%s comes from the port %s, which is no clock port" % (net, ports[net]))
            elif len(drivers) != 1:
                result = (None, "%d drivers on %s" % (len(drivers), net))
            elif drivers[0][0] == "PIN":
                result = (drivers[0][1], ())
            elif through(drivers[0][0]) is None:
                instance = drivers[0][0]
                result = (None, "%s (%s) drives the clock net %s" % (instance, components[instance][0], net))
            elif len(walked) > MAX_DEPTH:
                result = (None, "no clock port within %d cells of %s" % (MAX_DEPTH, net))
            if result:
                traced[net] = result
                break
            instance = drivers[0][0]
            walked.append((net, instance))
            net = net_of.get((instance, through(instance)))
            if net is None:
                result = (None, "%s/%s is on no net" % (instance, through(instance)))
                break
        if result is None:
            result = traced[net]
        for net, instance in reversed(walked):
            if result[0] is not None:
                result = (result[0], (instance,) + result[1])
            traced[net] = result
        return result

    def where(instance):
        on = supply.get(instance)
        if on is None:
            problems.append("%s (%s) has no power pin on a special net" % (instance, components[instance][0]))
            return None
        switched = on == args.switched
        if masters[components[instance][0]]["class"] != "BLOCK" and (instance in members) != switched:
            problems.append("%s is on %s but %s group %s" % (instance, on, "outside" if switched else "in",
                                                             args.switched))
        if inside(instance) != switched:
            problems.append("%s is on %s but placed %s region %s" % (instance, on, "outside" if switched else "in",
                                                                     args.switched))
        return on

    registers = collections.Counter()
    clock_cells = {}
    by_port = collections.Counter()
    offenders = 0
    for instance, pin in sorted(sinks):
        net = net_of.get((instance, pin))
        if net is None:
            problems.append("clock pin %s/%s is on no net" % (instance, pin))
            continue
        port, way = trace(net)
        if port is None:
            problems.append("clock pin %s/%s: %s" % (instance, pin, way))
            continue
        if masters[components[instance][0]]["class"] == "BLOCK":
            kind = "SRAM"
        elif pin_use(instance, pin)[1] == "CLOCK":
            kind = "register"
        else:
            problems.append("the clock %s reaches %s/%s (%s), which is neither a clock pin nor a buffer, inverter "
                            "or clock gate" % (port, instance, pin, components[instance][0]))
            continue
        on = where(instance)
        if on is None:
            continue
        registers[(kind, on)] += 1
        by_port[port] += 1
        for cell in way:
            if cell not in clock_cells:
                clock_cells[cell] = where(cell)
        if on != args.switched:
            switched_way = [cell for cell in way if clock_cells[cell] == args.switched]
            if switched_way:
                offenders += 1
                problems.append("%s %s/%s on %s is clocked from %s through %s on %s"
                                % (kind, instance, pin, on, port, " ".join(switched_way[:3]), args.switched))

    if not sinks or not clock_cells:
        problems.append("no clock network: %d clock pins and %d clock cells" % (len(sinks), len(clock_cells)))
    if not registers[("register", args.switched)]:
        problems.append("no register on %s" % args.switched)
    if not sum(count for (kind, on), count in registers.items() if kind == "register" and on != args.switched):
        problems.append("no always-on register")

    for (kind, on), count in sorted(registers.items()):
        print("check_clock_supply: %s clock pins on %s: %d" % (kind, on, count))
    cell_counts = collections.Counter(("clock gates" if CLOCK_GATE.match(components[cell][0]) else
                                       "buffers and inverters", on) for cell, on in clock_cells.items())
    for (kind, on), count in sorted(cell_counts.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        print("check_clock_supply: %s on %s: %d" % (kind, on, count))
    print("check_clock_supply: %s; %d cells on %s, %d always-on clock pins behind a %s cell"
          % (", ".join("%s %d pins" % item for item in sorted(by_port.items())), switched_cells,
             args.switched, offenders, args.switched))
    for problem in problems[:REPORTED]:
        print("check_clock_supply: PROBLEM %s" % problem)
    if len(problems) > REPORTED:
        print("check_clock_supply: and %d more" % (len(problems) - REPORTED))
    print("check_clock_supply: %s" % ("FAIL, %d problems" % len(problems) if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
