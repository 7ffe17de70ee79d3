#!/usr/bin/env python3
"""Supply connections of a power-aware netlist against the UPF.

An instance named under an element of a power domain belongs to that domain,
and any other hierarchical name to the domain that includes the scope. Cells
that layout added (taps, fill, buffers) carry no hierarchy in their names:
they belong to the switched domain if the routed DEF has them in the group of
the switched supply or inside its region. Every instance must have its
domain's primary power and ground, and every clamp must be on the always-on
supply.
"""

import argparse
import collections
import re
import sys

from check_clamps import CLAMP_NAME, SCAN_CLAMP_NAME

REPORTED = 20

statement_pattern = re.compile(r"(?:\\\S+\s|[^;\\])*;")
connection_pattern = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r"[\\\s]", "", name)


def read_upf(path):
    """Supply nets, and the domains as {name: (elements or None for the scope, power, ground)}."""
    text = open(path).read().replace("\\\n", " ")
    commands = re.findall(r"^\s*(\w+)((?:[^\n{]|\{[^}]*\})*)", text, re.M)
    supplies = set()
    domains = {}
    nets = {}
    for command, rest in commands:
        words = rest.split()
        if command == "create_supply_net":
            supplies.add(words[0])
        elif command == "create_power_domain":
            elements = re.search(r"-elements\s+\{([^}]*)\}", rest)
            if "-include_scope" in words:
                domains[words[0]] = None
            elif elements and elements.group(1).split():
                domains[words[0]] = elements.group(1).split()
            else:
                raise Unreadable("%s: domain %s has neither -include_scope nor elements" % (path, words[0]))
        elif command == "set_domain_supply_net":
            power = re.search(r"-primary_power_net\s+(\S+)", rest)
            ground = re.search(r"-primary_ground_net\s+(\S+)", rest)
            if not power or not ground:
                raise Unreadable("%s: set_domain_supply_net %s lacks a primary net" % (path, words[0]))
            nets[words[0]] = (power.group(1), ground.group(1))
    if not domains or not supplies:
        raise Unreadable("%s: no power domain or supply net" % path)
    scopes = [name for name, elements in domains.items() if elements is None]
    if len(scopes) != 1:
        raise Unreadable("%s: %d domains include the scope, not one" % (path, len(scopes)))
    for name in domains:
        if name not in nets:
            raise Unreadable("%s: domain %s has no supply nets" % (path, name))
        for net in nets[name]:
            if net not in supplies:
                raise Unreadable("%s: domain %s names %s, which is no supply net" % (path, name, net))
    return supplies, {name: (elements, ) + nets[name] for name, elements in domains.items()}


def read_def(path, group):
    """The group's region box and members, and each component's origin, in DEF units."""
    region = None
    members = set()
    origins = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("REGIONS", "COMPONENTS", "GROUPS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                if "PLACED" in statement or "FIXED" in statement:
                    at = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                    origins[plain(statement[1])] = (int(statement[at + 2]), int(statement[at + 3]))
            elif section == "REGIONS" and statement[1] == group:
                numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                region = tuple(numbers[:4])
            elif section == "GROUPS" and statement[1] == group:
                for word in statement[2:]:
                    if word.startswith("+") or word == ";":
                        break
                    members.add(plain(word.rstrip(";")))
            statement = []
    if region is None:
        raise Unreadable("%s: no region %s" % (path, group))
    if not origins:
        raise Unreadable("%s: no placed component" % path)
    return region, members, origins


def read_netlist(path, top, supplies):
    """Each instance as (name, master, {supply pin: net})."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not module:
        raise Unreadable("%s: no module %s" % (path, top))
    body_start = text.index(";", module.end()) + 1
    body_end = text.find("endmodule", body_start)
    instances = []
    for found in statement_pattern.finditer(text, body_start, body_end):
        statement = found.group(0).strip()
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "supply0", "supply1", "assign"):
            continue
        header = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\(", statement)
        if not header:
            raise Unreadable("%s: cannot read the statement %s" % (path, statement[:80]))
        pins = {}
        for pin, net in connection_pattern.findall(statement):
            net = plain(net)
            if net in supplies or pin in ("VDD", "VSS"):
                pins[pin] = net
        instances.append((plain(header.group(2)), header.group(1), pins))
    if not instances:
        raise Unreadable("%s: no instance in %s" % (path, top))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the cells that layout added")
    parser.add_argument("--group", default="VDD_SW", help="DEF group and region of the switched domain")
    parser.add_argument("--top", default="otx_top")
    args = parser.parse_args()

    try:
        supplies, domains = read_upf(args.upf)
        region, members, origins = read_def(args.def_file, args.group)
        instances = read_netlist(args.netlist, args.top, supplies)
    except (Unreadable, OSError, ValueError, IndexError) as problem:
        print("check_supplies: cannot read: %s" % problem)
        return 2

    scope = next(name for name, (elements, _, _) in domains.items() if elements is None)
    switched = [name for name, (elements, power, _) in domains.items() if power == args.group and elements]
    if len(switched) != 1:
        print("check_supplies: no domain of listed elements has %s as its power" % args.group)
        return 2
    switched = switched[0]
    always_on_power = domains[scope][1]

    def named_domain(name):
        for domain, (elements, _, _) in domains.items():
            if elements and any(name.startswith(element + ".") for element in elements):
                return domain
        return scope

    def placed_domain(name):
        if name in members:
            return switched
        origin = origins.get(name)
        if origin is None:
            return None
        inside = region[0] <= origin[0] < region[2] and region[1] <= origin[1] < region[3]
        return switched if inside else scope

    problems = []
    counts = collections.Counter()
    clamps = 0
    used_elements = set()
    for name, master, pins in instances:
        hierarchical = "." in name
        domain = named_domain(name) if hierarchical else placed_domain(name)
        if domain is None:
            problems.append("%s (%s) has no hierarchy in its name and no place in the DEF" % (name, master))
            continue
        if hierarchical:
            for element in domains[domain][0] or []:
                if name.startswith(element + "."):
                    used_elements.add(element)
            where = placed_domain(name)
            if where is not None and where != domain:
                problems.append("%s is named in %s but placed in %s" % (name, domain, where))
        power, ground = domains[domain][1:]
        if not pins:
            problems.append("%s (%s) has no supply connection" % (name, master))
            continue
        for pin, net in sorted(pins.items()):
            wanted = {"VDD": power, "VSS": ground}.get(pin)
            if wanted is None:
                problems.append("%s (%s) has its signal pin %s on the supply %s" % (name, master, pin, net))
            elif net != wanted:
                problems.append("%s (%s, %s) has %s on %s, not %s" % (name, master, domain, pin, net, wanted))
        if CLAMP_NAME.search(name) or SCAN_CLAMP_NAME.match(name):
            clamps += 1
            if pins.get("VDD") != always_on_power:
                problems.append("clamp %s is on %s, not on %s" % (name, pins.get("VDD"), always_on_power))
        counts[(domain, "/".join(sorted(set(pins.values()))))] += 1

    for element in domains[switched][0]:
        if element not in used_elements:
            problems.append("UPF element %s of %s names no instance" % (element, switched))
    if not clamps:
        problems.append("no clamp found among %d instances" % len(instances))

    for (domain, nets), count in sorted(counts.items()):
        print("check_supplies: %s, %s: %d instances" % (domain, nets, count))
    print("check_supplies: %d instances, %d clamps, %d members of group %s"
          % (len(instances), clamps, len(members), args.group))
    for problem in problems[:REPORTED]:
        print("check_supplies: PROBLEM %s" % problem)
    if len(problems) > REPORTED:
        print("check_supplies: %d more problems" % (len(problems) - REPORTED))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
