#!/usr/bin/env python3
"""Clamp structure of a flat gate-level netlist against the power intent.

Every net driven from the switched domain must reach always-on logic and the
block's outputs only through the data pin of a clamp, and every clamp's enable
must come from its clamp register. The switched domain's elements are read
from the UPF, so the check and the power intent share one list.
"""

import argparse
import glob
import gzip
import os
import re
import sys

# cells that pass a value on; inverters count for the enable's polarity
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLAMP_NAME = re.compile(r"(^|[./])u_clamp_\w+[./].*\bu_clamp$")
# the layout's scan stitching adds an AND2 clamp behind each switched chain
SCAN_CLAMP_NAME = re.compile(r"^scan_out_clamp_\d+$")
CLAMP_CELLS = {"g_low": ("AND2", "clamp_open"), "g_high": ("OR2", "clamp_hold")}
CLAMP_DATA_PIN = "A"
CLAMP_ENABLE_PIN = "B"
ENABLE_DEPTH = 32
ASSIGN = "assign"
REPORTED = 40

statement_pattern = re.compile(r"(?:\\\S+\s|[^;\\])*;")
pin_pattern = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")
range_pattern = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r"[\\\s]", "", name)


def read_switched_elements(upf_path, domain):
    text = open(upf_path).read().replace("\\\n", " ")
    found = re.search(r"^\s*create_power_domain\s+%s\b([^\n{]*(?:\{[^}]*\}[^\n{]*)*)" % re.escape(domain),
                      text, re.M)
    if not found:
        raise Unreadable("%s: no create_power_domain %s" % (upf_path, domain))
    elements = re.search(r"-elements\s+\{([^}]*)\}", found.group(1))
    if not elements or not elements.group(1).split():
        raise Unreadable("%s: domain %s lists no elements" % (upf_path, domain))
    return elements.group(1).split()


def read_lef_directions(paths):
    directions = {}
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
                    directions[master] = {}
                elif master and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[master][pin] = words[1].upper()
                elif master and pin and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    directions[master].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not directions:
        raise Unreadable("no LEF macro read")
    return directions


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def bits_of(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = 1 if high >= low else -1
        return ["%s[%d]" % (name, index) for index in range(high, low - step, -step)]
    return [name]


def expand(expression, ranges):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Unreadable("unparsed concatenation: " + expression[:60])
        items = re.findall(r"\\\S+\s*(?:\[[^\]]*\])?|[^,\s][^,]*", expression[1:-1])
        return [bit for item in items for bit in expand(item, ranges)]
    constant = re.match(r"^(\d+)'[bB]([01_]+)$", expression)
    if constant:
        digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return ["1'b" + digit for digit in digits[-int(constant.group(1)):]]
    if "'" in expression:
        raise Unreadable("unparsed constant: " + expression[:60])
    name = plain(expression)
    sliced = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if sliced:
        return bits_of(sliced.group(1), {sliced.group(1): (int(sliced.group(2)), int(sliced.group(3)))})
    return bits_of(name, ranges)


def pin_bits(master_pins, pin, bits, instance):
    if pin in master_pins:
        if len(bits) != 1:
            raise Unreadable("%s: %d nets on the pin %s" % (instance, len(bits), pin))
        return {pin: bits[0]}
    indices = sorted((int(found.group(1)) for found in
                      (re.match(r"^%s\[(\d+)\]$" % re.escape(pin), name) for name in master_pins) if found),
                     reverse=True)
    if not indices:
        raise Unreadable("%s: no pin %s in its LEF view" % (instance, pin))
    if len(indices) != len(bits):
        raise Unreadable("%s: %d nets on the %d-bit pin %s" % (instance, len(bits), len(indices), pin))
    return {"%s[%d]" % (pin, index): bit for index, bit in zip(indices, bits)}


def read_netlist(path, top, directions):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    header = re.search(r"\bmodule\s+\\?%s\s*(\(|;)" % re.escape(top), text)
    if not header:
        raise Unreadable("%s: no module %s" % (path, top))
    end = re.compile(r"\bendmodule\b").search(text, header.end())
    if not end:
        raise Unreadable("%s: module %s has no endmodule" % (path, top))
    body = text[header.start():end.start()]

    ports = {}
    ranges = {}
    instances = []
    assigns = []
    first = True
    for match in statement_pattern.finditer(body):
        statement = match.group(0)[:-1].strip()
        if not statement:
            continue
        if first:
            first = False
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            rest = words[1] if len(words) > 1 else ""
            rest = re.sub(r"^(wire|logic|reg)\b", "", rest.strip()).strip()
            width = range_pattern.match(rest)
            if width:
                rest = rest[width.end():]
            for name in rest.split(","):
                name = plain(name)
                if not name:
                    continue
                if width:
                    ranges[name] = (int(width.group(1)), int(width.group(2)))
                if keyword in ("input", "output", "inout"):
                    ports[name] = keyword
            continue
        if keyword == "assign":
            sides = re.match(r"assign\s+((?:\\\S+\s)?[^=]*?)\s*=\s*((?:\\\S+\s)?[^=]*?)\s*$", statement)
            if not sides or "{" in statement or re.search(r"[~&|^?+]", sides.group(2).replace("\\", "")):
                raise Unreadable("unparsed assign: " + statement[:100])
            assigns.append((plain(sides.group(1)), plain(sides.group(2))))
            continue
        cell = re.match(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\((.*)\)$",
                        statement, re.S)
        if not cell:
            raise Unreadable("unparsed statement: " + " ".join(statement.split())[:100])
        master = plain(cell.group(1))
        instance = plain(cell.group(2))
        if master not in directions:
            raise Unreadable("no LEF view of %s (%s)" % (master, instance))
        connections = {}
        pins_text = cell.group(3)
        for pin, expression in pin_pattern.findall(pins_text):
            if expression:
                connections.update(pin_bits(directions[master], pin, expand(expression, ranges), instance))
        if pins_text.strip() and not pin_pattern.search(pins_text):
            raise Unreadable("connections by order in " + instance)
        instances.append((master, instance, connections))
    if not instances:
        raise Unreadable("%s: no cell instance in %s" % (path, top))
    return instances, ports, ranges, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--domain", default="PD_UPPER")
    parser.add_argument("--top", default="otx_top")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files with the pin directions; default the platform's cells and macros")
    parser.add_argument("--follow-added", action="store_true",
                        help="a cell whose name has no hierarchy and that is driven from the switched domain "
                             "is switched, as layout places the cells that it adds")
    arguments = parser.parse_args()

    try:
        lefs = arguments.lef or [path for path in glob.glob(os.path.join(
            os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef"))
            if "tech" not in os.path.basename(path)]
        directions = read_lef_directions(lefs)
        elements = read_switched_elements(arguments.upf, arguments.domain)
        instances, ports, ranges, assigns = read_netlist(arguments.netlist, arguments.top, directions)
    except (OSError, ValueError, Unreadable) as error:
        print("check_clamps: cannot read: %s" % error)
        return 2

    def below(name, element):
        return name == element or name.startswith(element + ".") or name.startswith(element + "/")

    def named_switched(name):
        return any(below(name, element) for element in elements)

    problems = []
    for element in elements:
        if not any(below(name, element) for _, name, _ in instances):
            problems.append("UPF element %s of %s matches no instance" % (element, arguments.domain))

    # drivers and loads by net bit
    drivers = {}
    loads = {}
    cells = {}
    for master, name, connections in instances:
        cells[name] = (master, connections)
        for pin, net in connections.items():
            direction = directions[master][pin]
            if not net or re.match(r"^\d+'[bh]", net):
                continue
            if direction == "OUTPUT":
                if net in drivers:
                    problems.append("net %s has two drivers, %s and %s" % (net, drivers[net][0], name))
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in assigns:
        for target_bit, source_bit in zip(bits_of(target, ranges), bits_of(source, ranges)):
            drivers[target_bit] = ("assign " + target_bit, "Y")
            cells["assign " + target_bit] = (ASSIGN, {"A": source_bit, "Y": target_bit})
            loads.setdefault(source_bit, []).append(("assign " + target_bit, "A"))
    for port, direction in ports.items():
        for bit in bits_of(port, ranges):
            if direction == "input":
                drivers.setdefault(bit, ("port " + bit, ""))
            else:
                loads.setdefault(bit, []).append(("port " + bit, ""))

    # the switched domain by name, then wires and the cells that layout added behind it
    def output_nets(name):
        master, connections = cells[name]
        if master == ASSIGN:
            return [connections["Y"]]
        return [net for pin, net in connections.items() if directions[master].get(pin) == "OUTPUT"]

    switched = set(name for name in cells if named_switched(name))
    if not switched:
        problems.append("no instance of %s found" % arguments.domain)
    pending = list(switched)
    while pending:
        for net in output_nets(pending.pop()):
            for load, _ in loads.get(net, []):
                if load in switched or load.startswith("port "):
                    continue
                added = arguments.follow_added and "." not in load and "/" not in load \
                    and not SCAN_CLAMP_NAME.match(load)
                if cells[load][0] == ASSIGN or added:
                    switched.add(load)
                    pending.append(load)

    # clamps and their enables
    clamps = {}
    for name, (master, connections) in cells.items():
        if not CLAMP_NAME.search(name) and not SCAN_CLAMP_NAME.match(name):
            continue
        if SCAN_CLAMP_NAME.match(name):
            branch = "g_low"
        else:
            branch = next((key for key in CLAMP_CELLS if "." + key + "." in name or "/" + key + "." in name), None)
        if branch is None:
            problems.append("clamp %s is neither a low nor a high clamp" % name)
            continue
        cell_kind, register = CLAMP_CELLS[branch]
        clamps[name] = connections
        if not master.startswith(cell_kind):
            problems.append("clamp %s is %s, not %s" % (name, master, cell_kind))
        if name in switched:
            problems.append("clamp %s is inside the switched domain" % name)

        net = connections.get(CLAMP_ENABLE_PIN, "")
        inversions = 0
        source = None
        for _ in range(ENABLE_DEPTH):
            driver = drivers.get(net)
            if driver is None:
                break
            driver_master, driver_connections = cells.get(driver[0], ("", {}))
            if PASS_CELL.match(driver_master) or driver_master == ASSIGN:
                inversions += 1 if INVERTING_CELL.match(driver_master) else 0
                net = driver_connections.get("A", "")
                continue
            source = driver
            break
        if source is None:
            problems.append("clamp %s enable has no driver" % name)
            continue
        source_name, source_pin = source
        source_master = cells.get(source_name, ("", {}))[0]
        inversions += 1 if source_pin == "QN" else 0
        if not FLOP_CELL.match(source_master) or register not in source_name.split("$")[0].split(".")[-1]:
            problems.append("clamp %s enable comes from %s, not the register %s" % (name, source_name, register))
        elif inversions % 2:
            problems.append("clamp %s enable is the complement of %s" % (name, register))
        elif source_name in switched:
            problems.append("clamp %s enable comes from the switched domain" % name)

    if not clamps:
        problems.append("no clamp found")

    # every load of a switched net is switched or the data pin of a clamp
    crossings = 0
    unguarded = 0
    for net, (driver, _) in drivers.items():
        if driver not in switched:
            continue
        for load, pin in loads.get(net, []):
            if load in switched:
                continue
            if load in clamps and pin == CLAMP_DATA_PIN:
                crossings += 1
                continue
            unguarded += 1
            if load.startswith("port "):
                problems.append("output %s is driven from the switched domain by %s" % (load[5:], driver))
            else:
                problems.append("net %s from %s reaches always-on %s/%s without a clamp" % (net, driver, load, pin))

    idle = sorted(name for name, connections in clamps.items()
                  if drivers.get(connections.get(CLAMP_DATA_PIN, ""), ("",))[0] not in switched)
    print("check_clamps: %d instances, %d switched, %d clamps, %d clamped crossings" % (
        len(cells), len(switched), len(clamps), crossings))
    if idle:
        print("check_clamps: note: %d clamps guard a net from the always-on side, such as %s" % (len(idle), idle[0]))
    for problem in problems[:REPORTED]:
        print("check_clamps: PROBLEM " + problem)
    if len(problems) > REPORTED:
        print("check_clamps: and %d more" % (len(problems) - REPORTED))
    print("check_clamps: %s" % ("FAIL, %d problems" % len(problems) if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
