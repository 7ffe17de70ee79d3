#!/usr/bin/env python3
"""Clamp structure check of a flat gate-level netlist.

Every net driven from the switched domain must reach always-on logic only
through a clamp cell whose enable comes from the clamp register. The switched
domain's elements are read from the UPF, so the check and the power intent
share one list.
"""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
PASS_CELLS = ("BUF", "HB")
CLAMP_CELLS = ("AND2x2_ASAP7_75t", "OR2x2_ASAP7_75t")
CLAMP_ENABLE_PIN = "B"

instance_pattern = re.compile(
    r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;",
    re.S | re.M,
)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(message):
    print(f"check_clamps: FAIL: {message}")
    sys.exit(1)


def read_switched_elements(upf_path, domain):
    text = open(upf_path).read()
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "create_power_domain" and words[1] == domain:
            found = re.search(r"-elements\s+\{([^}]*)\}", line)
            if not found or not found.group(1).split():
                fail(f"{upf_path}: domain {domain} lists no elements")
            return found.group(1).split()
    fail(f"{upf_path}: no create_power_domain {domain}")


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def element_pattern(element):
    # a UPF element names an instance; everything below it belongs to it
    return [element, element + ".*", element + "/*"]


def read_netlist(path, top):
    text = open(path).read()
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S)
    if not modules:
        fail(f"{path}: no module found")
    body = None
    for name, module_body in modules:
        if plain_name(name) == top:
            body = module_body
    if body is None:
        fail(f"{path}: no module {top}")
    outputs = set()
    for declaration in re.findall(r"\boutput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body):
        for port in declaration.split(","):
            outputs.add(plain_name(port))
    instances = []
    for cell, name, pins in instance_pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            connections[pin] = plain_name(net)
        instances.append((cell, plain_name(name), connections))
    if not instances:
        fail(f"{path}: no cell instance found in {top}")
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)
    return instances, outputs, assigns


def bit_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--domain", default="PD_SWITCHED")
    parser.add_argument("--top", default="otx_top")
    parser.add_argument("--clamp-prefix", default="u_clamp_")
    parser.add_argument("--clamp-register", default="*clamp_open*,*clamp_hold*")
    args = parser.parse_args()

    patterns = []
    for element in read_switched_elements(args.upf, args.domain):
        patterns.extend(element_pattern(element))
    register_patterns = args.clamp_register.split(",")

    instances, outputs, assigns = read_netlist(args.netlist, args.top)

    def switched(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    drivers = {}
    loads = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            if not net or net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name)
            else:
                loads.setdefault(net, []).append((cell, name, pin))
    for target, source in assigns:
        loads.setdefault(plain_name(source), []).append(("assign", plain_name(target), "A"))

    switched_count = sum(1 for _, name, _ in instances if switched(name))
    if switched_count == 0:
        fail("no instance of the switched domain found; the UPF elements match nothing")
    clamp_count = 0
    problems = []

    def enable_source(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 16:
            return None
        cell, name = driver
        if cell.startswith(PASS_CELLS):
            for candidate_cell, candidate_name, connections in instances:
                if candidate_name == name:
                    return enable_source(connections.get("A", ""), depth + 1)
        return name

    for cell, name, connections in instances:
        if name.startswith(args.clamp_prefix) or f".{args.clamp_prefix}" in name:
            if not cell.startswith(CLAMP_CELLS):
                continue
            clamp_count += 1
            if switched(name):
                problems.append(f"clamp {name} is inside the switched domain")
            source = enable_source(connections.get(CLAMP_ENABLE_PIN, ""))
            if source is None or not any(fnmatch.fnmatchcase(source, pattern) for pattern in register_patterns):
                problems.append(f"clamp {name} enable is not driven by the clamp register (found {source})")

    if clamp_count == 0:
        fail("no clamp cell found")

    for net, (cell, name) in drivers.items():
        if not switched(name):
            continue
        if net in outputs or bit_base(net) in outputs:
            problems.append(f"port {net} is driven from the switched domain by {name}")
        for load_cell, load_name, pin in loads.get(net, []):
            if switched(load_name):
                continue
            is_clamp = load_cell.startswith(CLAMP_CELLS) and args.clamp_prefix in load_name and pin != CLAMP_ENABLE_PIN
            if not is_clamp:
                problems.append(f"net {net} from {name} reaches always-on {load_name}/{pin} without a clamp")

    for problem in problems[:50]:
        print(f"check_clamps: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print(f"check_clamps: PASS: {switched_count} switched instances, {clamp_count} clamps")


if __name__ == "__main__":
    main()
