#!/usr/bin/env python3
"""Power-off stimulus for a gate-level simulation of a flat layout netlist.

The switched instances are the members of one DEF group (VDD_SW by default),
so cells that the flow added to the group are included, and the instances that
the special net of the same name supplies, which adds the macros. The script writes an include
file for the bench with three parts: tasks that force every net driven by a
switched instance to X and release it again, the state of every switched
instance set to X at power-up, and a sample of the state of every always-on
register, with its names in a separate file.
"""

import argparse
import os
import re
import sys

TASK_SIZE = 1000
PHYSICAL_MASTER = re.compile(r"TAPCELL|FILLER|FILLCELL|DECAP|ENDCAP|WELLTAP", re.I)

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def read_def(def_path, group):
    """Members of the group, instances whose supply pins connect to the special net of the same name, and masters."""
    members = None
    supplied = set()
    masters = {}
    section = None
    buffer = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "GROUPS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) >= 3:
                    masters[plain(words[1])] = words[2]
                continue
            buffer.extend(words)
            if not buffer[-1].endswith(";"):
                continue
            if len(buffer) > 1 and buffer[0] == "-" and buffer[1] == group:
                if section == "GROUPS":
                    members = []
                    for word in buffer[2:]:
                        if word.startswith("+") or word == ";":
                            break
                        members.append(plain(word.rstrip(";")))
                else:
                    index = 2
                    while index + 3 < len(buffer) and buffer[index] == "(" and buffer[index + 3] == ")":
                        if buffer[index + 1] != "PIN":
                            supplied.add(plain(buffer[index + 1]))
                        index += 4
            buffer = []
    if members is None:
        raise Unreadable("%s: no group %s in its GROUPS section" % (def_path, group))
    if not members:
        raise Unreadable("%s: group %s is empty" % (def_path, group))
    if not masters:
        raise Unreadable("%s: no COMPONENTS section" % def_path)
    return members, supplied, masters


def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = found.group(1), found.group(2)
            outputs = set()
            inputs = set()
            for port in re.finditer(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic|signed)\b)*\s*(?:\[[^\]]*\])?\s*"
                                    r"(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)", body):
                for word in port.group(2).split(","):
                    (outputs if port.group(1) == "output" else inputs).add(word.strip())
            regs = {}
            for reg in re.finditer(r"\b(?:output\s+)?reg\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*(\[\s*\d+\s*:\s*\d+\s*\])?",
                                   body):
                width = abs(int(reg.group(1)) - int(reg.group(2))) + 1 if reg.group(1) else 1
                regs[reg.group(3)] = (width, bool(reg.group(4)))
            # the registers behind an output: those read by an assign to an output, or outputs themselves
            visible = set(r for r in regs if r in outputs)
            for assign in re.finditer(r"\bassign\s+(\w+)\s*=\s*([^;]*);", body):
                if assign.group(1) in outputs:
                    visible.update(r for r in re.findall(r"\w+", assign.group(2)) if r in regs)
            if name in models:
                raise Unreadable("%s: module %s is defined twice among the models" % (path, name))
            models[name] = {"outputs": outputs, "inputs": inputs, "regs": regs, "visible": visible}
    return models


def read_netlist(path, top):
    tokens = token_pattern.findall(open(path).read())
    tokens = [t for t in tokens if not t.startswith("//") and not t.startswith("/*")]
    position = 0
    while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
        position += 1
    if position == len(tokens):
        raise Unreadable("%s: no module %s" % (path, top))
    while tokens[position] != ";":
        position += 1
    position += 1
    instances = []
    while position < len(tokens) and tokens[position] != "endmodule":
        start = position
        while tokens[position] != ";":
            position += 1
        statement = tokens[start:position]
        position += 1
        if statement[0] in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            continue
        if statement[0] == "assign":
            raise Unreadable("%s: assign statements are not read (%s)" % (path, " ".join(statement)))
        if len(statement) < 3 or statement[2] != "(":
            raise Unreadable("%s: cannot read the statement %s" % (path, " ".join(statement[:8])))
        cell, name = statement[0], plain(statement[1])
        pins = {}
        index = 3
        while index < len(statement) and statement[index] == ".":
            pin = statement[index + 1]
            if statement[index + 2] != "(":
                raise Unreadable("%s: instance %s: pin %s is not read" % (path, name, pin))
            depth = 0
            index += 2
            expression = []
            while True:
                token = statement[index]
                if token == "(":
                    depth += 1
                    if depth > 1:
                        expression.append(token)
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                    expression.append(token)
                else:
                    expression.append(token)
                index += 1
            pins[pin] = nets_of(expression, path, name, pin)
            index += 1
            if statement[index] == ",":
                index += 1
        if statement[index:] != [")"]:
            raise Unreadable("%s: instance %s ends in %s" % (path, name, " ".join(statement[index:])))
        instances.append((cell, name, pins))
    return instances


def nets_of(expression, path, name, pin):
    nets = []
    body = expression[1:-1] if expression[:1] == ["{"] and expression[-1:] == ["}"] else expression
    index = 0
    while index < len(body):
        token = body[index]
        if token == ",":
            index += 1
            continue
        if re.fullmatch(r"\d+'[bBhHdDoO].*", token):
            nets.append(None)
            index += 1
            continue
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
            raise Unreadable("%s: instance %s pin %s: cannot read %s" % (path, name, pin, " ".join(expression)))
        net = escaped(plain(token))
        if body[index + 1:index + 2] == ["["]:
            if body[index + 3:index + 4] != ["]"] or not body[index + 2].isdigit():
                raise Unreadable("%s: instance %s pin %s: cannot read %s" % (path, name, pin, " ".join(expression)))
            net = "%s[%s]" % (net, body[index + 2])
            index += 3
        nets.append(net)
        index += 1
    return nets


def chunks(lines, size):
    for start in range(0, len(lines), size):
        yield lines[start:start + size]


def write_tasks(out, name, lines):
    parts = list(chunks(lines, TASK_SIZE)) or [[]]
    for number, part in enumerate(parts):
        out.write("task automatic %s_%d();\n" % (name, number))
        for line in part:
            out.write("  %s\n" % line)
        out.write("endtask\n\n")
    out.write("task automatic %s();\n" % name)
    for number in range(len(parts)):
        out.write("  %s_%d();\n" % (name, number))
    out.write("endtask\n\n")


def write_functions(out, name, lines, counting=False):
    kind = "int" if counting else "void"
    parts = list(chunks(lines, TASK_SIZE)) or [[]]
    for number, part in enumerate(parts):
        out.write("function automatic %s %s_%d();\n" % (kind, name, number))
        if counting:
            out.write("  int known = 0;\n")
        for line in part:
            out.write("  %s\n" % line)
        if counting:
            out.write("  return known;\n")
        out.write("endfunction\n\n")
    out.write("function automatic %s %s();\n" % (kind, name))
    calls = ["%s_%d()" % (name, number) for number in range(len(parts))]
    if counting:
        out.write("  return %s;\n" % " + ".join(calls))
    else:
        for call in calls:
            out.write("  %s;\n" % call)
    out.write("endfunction\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--group", default="VDD_SW")
    parser.add_argument("--top", default="otx_top")
    parser.add_argument("--path", default="tb.dut", help="hierarchical path of the netlist in the bench")
    parser.add_argument("--out", required=True, help="include file to write")
    parser.add_argument("--names", required=True, help="file for the names of the always-on registers")
    parser.add_argument("--unknown-allowed", help="patterns of always-on registers left out of the sample, one a line")
    args = parser.parse_args()

    try:
        members, supplied, masters = read_def(args.def_file, args.group)
        models = read_models(args.models)
        instances = read_netlist(args.netlist, args.top)
    except (Unreadable, OSError) as problem:
        print("switched_cells: %s" % problem)
        return 2

    allowed = []
    if args.unknown_allowed:
        for line in open(args.unknown_allowed):
            if line.strip() and not line.lstrip().startswith("#"):
                allowed.append(re.compile(line.split()[0]))
    by_name = {name: (cell, pins) for cell, name, pins in instances}
    switched = set()
    physical = 0
    outside_group = sorted(supplied - set(members))
    for member in members + outside_group:
        if member in by_name:
            switched.add(member)
        elif PHYSICAL_MASTER.search(masters.get(member, "")):
            physical += 1
        else:
            print("switched_cells: %s of group %s is not in the netlist (master %s)"
                  % (member, args.group, masters.get(member, "unknown")))
            return 1

    missing = sorted(set(cell for cell, _, _ in instances if cell not in models))
    if missing:
        print("switched_cells: no model for %s" % ", ".join(missing))
        return 1

    forces = []
    releases = []
    net_checks = []
    state_checks = []
    corrupt = []
    samples = []
    names = []
    driven = set()
    state_cells = 0
    left_out = []
    for cell, name, pins in instances:
        model = models[cell]
        for pin in pins:
            if pin not in model["outputs"] and pin not in model["inputs"]:
                print("switched_cells: instance %s has pin %s, which %s does not have" % (name, pin, cell))
                return 1
        path = "%s.%s" % (args.path, escaped(name))
        if name in switched:
            for pin in sorted(model["outputs"]):
                for net in pins.get(pin, []):
                    if net is None or net in driven:
                        continue
                    driven.add(net)
                    forces.append("force %s.%s = 1'bx;" % (args.path, net))
                    net_checks.append("known += !$isunknown(%s.%s);" % (args.path, net))
                    releases.append("release %s.%s;" % (args.path, net))
            if model["regs"]:
                state_cells += 1
            for reg, (width, array) in sorted(model["regs"].items()):
                if array:
                    corrupt.append("foreach (%s.%s[i]) %s.%s[i] = 'x;" % (path, reg, path, reg))
                else:
                    corrupt.append("%s.%s = 'x;" % (path, reg))
                    state_checks.append("known += !$isunknown(%s.%s);" % (path, reg))
        elif model["regs"] and not any(array for _, array in model["regs"].values()):
            if any(pattern.search(name) for pattern in allowed):
                left_out.append(name)
                continue
            for reg in sorted(model["visible"]):
                samples.append("look(%d, %s.%s);" % (len(names), path, reg))
                names.append("%s.%s" % (name, reg))

    if not forces or not samples:
        print("switched_cells: %d switched nets and %d always-on registers; the netlist and group do not fit"
              % (len(forces), len(samples)))
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("// written by scripts/switched_cells.py from %s and %s, group %s\n\n"
                  % (args.netlist, args.def_file, args.group))
        out.write("localparam int SWITCHED_CELLS = %d;\n" % len(switched))
        out.write("localparam int SWITCHED_NETS = %d;\n" % len(forces))
        out.write("localparam int ALWAYS_ON_REGISTERS = %d;\n\n" % len(names))
        write_tasks(out, "supply_off", forces)
        write_tasks(out, "supply_on_state", corrupt)
        write_tasks(out, "supply_on_release", releases)
        write_functions(out, "sample_always_on", samples)
        write_functions(out, "switched_nets_known", net_checks, counting=True)
        write_functions(out, "switched_state_known", state_checks, counting=True)
    with open(args.names, "w") as out:
        out.write("\n".join(names) + "\n")

    print("switched_cells: %d switched instances (%d physical cells left out), %d of them with state, %d switched nets, "
          "%d always-on registers sampled" % (len(switched), physical, state_cells, len(forces), len(names)))
    if allowed:
        print("switched_cells: %d always-on registers left out of the sample by %s%s"
              % (len(left_out), args.unknown_allowed, " (%s)" % " ".join(left_out[:12]) if left_out else ""))
    logical = [name for name in outside_group if name in by_name]
    print("switched_cells: group %s has %d members; special net %s supplies %d instances, %d of them outside the "
          "group%s; %d members are not on the special net"
          % (args.group, len(members), args.group, len(supplied), len(outside_group),
             " (%d in the netlist: %s)" % (len(logical), " ".join(logical[:12])) if logical else "",
             len(set(members) - supplied)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
