#!/usr/bin/env python3
"""Traces the scan chains of a placed or routed DEF and holds them to the chain report."""

import argparse
import json
import re
import sys

MAX_LENGTH = 800
SWITCHED_GROUP = "VDD_SW"
REGION_GATE = "u_region_clock_gate.u_icg"
CLASS_ROOTS = {"always_on": "clk", "switched": REGION_GATE, "fabric": "hclk"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FIRST_STAGE = re.compile(r"^(.*)\.stage1(\[\d+\])?\$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLAMP = re.compile(r"^AND2x")


class Unreadable(Exception):
    pass


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Unreadable("statement without its closing semicolon: " + " ".join(text)[:80])


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    sections = {}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    sections[section] = body
                    section, body = None, []
                else:
                    body.append(line)
            elif words[0] in ("COMPONENTS", "PINS", "GROUPS", "NETS", "REGIONS", "BLOCKAGES",
                              "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
                section = words[0]
    if section:
        raise Unreadable("section %s has no END" % section)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise Unreadable("no %s section in the DEF" % needed)

    design = {"masters": {}, "ports": {}, "switched": set(), "nets": {}, "pin_net": {}}
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise Unreadable("unparsed component: " + statement[:80])
        design["masters"][plain(match.group(1))] = match.group(2)

    for statement in statements(sections["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise Unreadable("unparsed pin: " + statement[:80])
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["ports"][plain(match.group(1))] = {
            "net": plain(match.group(2)),
            "direction": direction.group(1) if direction else None,
        }

    for statement in statements(sections.get("GROUPS", [])):
        match = re.match(r"- (\S+) (.*);$", statement)
        if not match:
            raise Unreadable("unparsed group: " + statement[:80])
        if match.group(1) == SWITCHED_GROUP:
            members = match.group(2).partition("+")[0]
            design["switched"] = set(plain(member) for member in members.split())

    for statement in statements(sections["NETS"]):
        match = re.match(r"- (\S+)(.*);$", statement)
        if not match:
            raise Unreadable("unparsed net: " + statement[:80])
        name = plain(match.group(1))
        connections = match.group(2).split("+")[0]
        pins = []
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            owner = plain(owner)
            pin = plain(pin)
            if owner == "PIN":
                pins.append(("PIN", pin))
            else:
                if owner not in design["masters"]:
                    raise Unreadable("net %s names a component %s that is not placed" % (name, owner))
                pins.append((owner, pin))
                design["pin_net"][(owner, pin)] = name
        design["nets"][name] = pins
    return design


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("chains", "held"):
        if key not in report or not isinstance(report[key], list):
            raise Unreadable("the chain report has no list '%s'" % key)
    for chain in report["chains"]:
        for key in ("chain", "class", "clock_root", "length", "inverting", "flops", "clamp"):
            if key not in chain:
                raise Unreadable("a chain in the report has no '%s'" % key)
        if not isinstance(chain["flops"], list):
            raise Unreadable("chain %s lists no flops" % chain["chain"])
    return report


class Netlist:
    def __init__(self, design):
        self.design = design
        self.masters = design["masters"]

    def net_of(self, inst, pin):
        return self.design["pin_net"].get((inst, pin))

    def driver(self, net):
        for owner, pin in self.design["nets"].get(net, []):
            if owner == "PIN":
                if self.design["ports"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in OUTPUT_PINS:
                return (owner, pin)
        return None

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.design["nets"].get(net, [])
                if owner == "PIN" or pin not in OUTPUT_PINS]

    def clock_root(self, inst):
        net = self.net_of(inst, "CLK")
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            master = self.masters[owner]
            if master.startswith("ICG"):
                if owner == REGION_GATE:
                    return REGION_GATE
                net = self.net_of(owner, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of(owner, "A")
            else:
                return None
        return None

    def source(self, net):
        """The net behind a tree of buffers and inverters, with the inverters passed."""
        inversions = 0
        for _ in range(64):
            driver = self.driver(net) if net is not None else None
            if driver is None or driver[0] == "PIN":
                break
            master = self.masters[driver[0]]
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                break
            net = self.net_of(driver[0], "A")
        return net, inversions % 2

    def source_port(self, inst, pin):
        """Port that drives an input pin through buffers and an even number of inverters, or None."""
        net, inverted = self.source(self.net_of(inst, pin))
        driver = self.driver(net) if net is not None else None
        if driver is None or driver[0] != "PIN" or inverted:
            return None
        return driver[1]

    def forward(self, net, clamp_enable):
        """Scan inputs and ports reached from a net through buffers, inverters and clamps, with
        the inverters passed and the clamps passed on the way."""
        reached = []
        todo = [(net, 0, ())]
        seen = set()
        while todo:
            current, inversions, clamps = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads(current):
                if owner == "PIN":
                    reached.append((("PIN", pin), inversions, clamps))
                    continue
                master = self.masters[owner]
                if master.startswith("SDF") and pin == "SI":
                    reached.append(((owner, "SI"), inversions, clamps))
                elif BUFFER.match(master) and pin == "A":
                    todo.append((self.net_of(owner, "Y"), inversions, clamps))
                elif INVERTER.match(master) and pin == "A":
                    todo.append((self.net_of(owner, "Y"), inversions + 1, clamps))
                elif CLAMP.match(master) and pin == "A" and clamp_enable is not None \
                        and self.source(self.net_of(owner, "B")) == clamp_enable:
                    todo.append((self.net_of(owner, "Y"), inversions, clamps + (owner,)))
        return [entry for entry in reached if entry[0][0] is not None]


def held_in_place(netlist, flop):
    """A held flop takes its own true value back in: QN through one inverter, buffers aside."""
    stored = netlist.net_of(flop, "QN")
    if stored is None:
        return False
    for target, inversions, _ in netlist.forward(stored, None):
        if target == (flop, "SI") and inversions % 2 == 1:
            return True
    return False


def check(design, report):
    misses = []
    notes = []
    netlist = Netlist(design)
    masters = design["masters"]
    ports = design["ports"]
    switched = design["switched"]

    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    held = {}
    for entry in report["held"]:
        held[plain(entry.get("flop", ""))] = entry.get("reason", "")

    # scan ports
    for port, entry in sorted(ports.items()):
        if not re.match(r"^scan_(in|out)\[\d+\]$|^scan_(en|mode)$", port):
            continue
        others = [pin for pin in design["nets"].get(entry["net"], []) if pin != ("PIN", port)]
        if not others:
            misses.append("scan port %s is connected to nothing" % port)
    chain_ports = sorted(int(index) for index in
                         (re.match(r"^scan_in\[(\d+)\]$", port).group(1) for port in ports
                          if re.match(r"^scan_in\[(\d+)\]$", port)))
    if not chain_ports:
        misses.append("the DEF has no scan_in ports")
    reported = sorted(chain["chain"] for chain in report["chains"])
    if reported != chain_ports:
        misses.append("the report has chains %s for scan ports %s" % (reported, chain_ports))

    # scan enable of every scan flop
    off_enable = [flop for flop in scan_flops if netlist.source_port(flop, "SE") != "scan_en"]
    if off_enable:
        misses.append("%d scan flops have SE off scan_en, first %s" % (len(off_enable), sorted(off_enable)[0]))

    # membership
    seen = {}
    for chain in report["chains"]:
        for flop in chain["flops"]:
            seen.setdefault(plain(flop), []).append(chain["chain"])
    for flop, chains in sorted(seen.items()):
        if len(chains) > 1:
            misses.append("flop %s is on chains %s" % (flop, chains))
        if flop not in scan_flops:
            misses.append("flop %s of chain %s is no scan flop in the DEF" % (flop, chains[0]))
        if flop in held:
            misses.append("flop %s is both held and on chain %s" % (flop, chains[0]))
    for flop in sorted(held):
        if flop not in scan_flops:
            misses.append("held flop %s is no scan flop in the DEF" % flop)
        elif not held_in_place(netlist, flop):
            misses.append("held flop %s does not take its own value while shifting" % flop)
        if not held[flop]:
            misses.append("held flop %s has no reason given" % flop)
    unchained = sorted(scan_flops - set(seen) - set(held))
    if unchained:
        misses.append("%d scan flops are on no chain and not held, first %s" % (len(unchained), unchained[0]))

    # clamp enable of the region's own clamps
    enables = {netlist.source(netlist.net_of(name, "B")) for name, master in masters.items()
               if CLAMP.match(master) and re.search(r"(^|\.)u_clamp_", name)}
    enables.discard((None, 0))
    clamp_enable = enables.pop() if len(enables) == 1 else None
    if len(enables) > 0:
        misses.append("the region's clamps use more than one enable net")

    # each chain, traced from its input port
    lengths = {}
    for chain in sorted(report["chains"], key=lambda entry: entry["chain"]):
        index = chain["chain"]
        label = "chain %d" % index
        flops = [plain(flop) for flop in chain["flops"]]
        kind = chain["class"]
        if kind not in CLASS_ROOTS:
            misses.append("%s has an unknown class %s" % (label, kind))
            continue
        if len(flops) != chain["length"]:
            misses.append("%s lists %d flops for a length of %d" % (label, len(flops), chain["length"]))
        if len(flops) > MAX_LENGTH:
            misses.append("%s holds %d flops, over %d" % (label, len(flops), MAX_LENGTH))
        if not flops:
            misses.append("%s is empty" % label)
            continue

        # class and clock root of every flop
        roots = {}
        groups = {}
        for flop in flops:
            if flop not in masters:
                continue
            roots.setdefault(netlist.clock_root(flop), []).append(flop)
            groups.setdefault(flop in switched, []).append(flop)
        if len(roots) > 1 or (roots and next(iter(roots)) != CLASS_ROOTS[kind]):
            summary = ", ".join("%s (%d)" % (root, len(members)) for root, members in sorted(roots.items(), key=str))
            misses.append("%s (%s) mixes or misses its clock root %s: %s" % (label, kind, CLASS_ROOTS[kind], summary))
        if chain["clock_root"] != CLASS_ROOTS[kind]:
            misses.append("%s reports clock root %s for class %s" % (label, chain["clock_root"], kind))
        wanted_switched = kind == "switched"
        strays = groups.get(not wanted_switched, [])
        if strays:
            misses.append("%s (%s) mixes classes: %d flops %s VDD_SW, first %s" % (
                label, kind, len(strays), "outside" if wanted_switched else "in", strays[0]))

        # synchronizers
        for position, flop in enumerate(flops):
            match = FIRST_STAGE.match(flop)
            if not match:
                continue
            if position == len(flops) - 1:
                misses.append("%s ends on the synchronizer first stage %s" % (label, flop))
                continue
            second = flops[position + 1]
            if not second.startswith("%s.q%s$" % (match.group(1), match.group(2) or "")):
                misses.append("%s: synchronizer first stage %s is followed by %s" % (label, flop, second))

        # connections, from scan_in through every flop to scan_out
        port_in = "scan_in[%d]" % index
        port_out = "scan_out[%d]" % index
        if port_in not in ports or port_out not in ports:
            misses.append("%s has no port %s or %s" % (label, port_in, port_out))
            continue
        net = ports[port_in]["net"]
        inversions = 0
        traced = []
        broken = None
        for _ in range(len(flops) + 1):
            reached = netlist.forward(net, None)
            targets = [entry for entry in reached if entry[0][0] != "PIN" or entry[0][1] == port_out]
            if len(targets) != 1:
                where = traced[-1] if traced else port_in
                names = ", ".join(target[0][0] if target[0][0] != "PIN" else target[0][1] for target in targets)
                broken = "after %s reaches %s" % (where, names or "no scan input")
                break
            (owner, _), passed, _ = targets[0]
            inversions += passed
            if owner == "PIN":
                break
            traced.append(owner)
            inversions += 1
            net = netlist.net_of(owner, "QN")
            if len(traced) == len(flops):
                break
        if broken is None and len(traced) == len(flops):
            ends = netlist.forward(net, clamp_enable)
            exits = [entry for entry in ends if entry[0] == ("PIN", port_out)]
            if len(exits) != 1:
                broken = "after %s does not reach %s" % (traced[-1], port_out)
            else:
                _, passed, clamps = exits[0]
                inversions += passed
                if kind == "switched":
                    if not clamps:
                        misses.append("%s (switched) reaches %s without a clamp" % (label, port_out))
                    elif any(clamp in switched for clamp in clamps):
                        misses.append("%s: clamp %s is in VDD_SW" % (label, clamps[0]))
                    elif chain["clamp"] is None or plain(chain["clamp"]) not in clamps:
                        misses.append("%s: the report names clamp %s, the netlist has %s" % (label, chain["clamp"], clamps[0]))
                if bool(inversions % 2) != bool(chain["inverting"]):
                    misses.append("%s inverts %s, the report says %s" % (
                        label, "odd" if inversions % 2 else "even", "odd" if chain["inverting"] else "even"))
        if broken:
            misses.append("%s is broken: %s" % (label, broken))
        elif traced != flops:
            first = next((position for position, pair in enumerate(zip(traced, flops)) if pair[0] != pair[1]),
                         min(len(traced), len(flops)))
            misses.append("%s: traced %d flops, the report lists %d; they part at position %d" % (
                label, len(traced), len(flops), first))
        lengths[index] = len(traced)

    notes.append("%d chains, %d scan flops, %d held, lengths %d to %d" % (
        len(report["chains"]), len(scan_flops), len(held),
        min(lengths.values(), default=0), max(lengths.values(), default=0)))
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="scan_chains.json of the stitching step")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    try:
        report = read_report(arguments.report)
        design = read_def(arguments.def_file)
        misses, notes = check(design, report)
    except (OSError, ValueError, KeyError, TypeError, Unreadable) as error:
        print("check_chains: cannot read: %s" % error)
        return 2
    for note in notes:
        print("check_chains: " + note)
    for miss in misses:
        print("check_chains: MISS " + miss)
    print("check_chains: %s" % ("FAIL, %d misses" % len(misses) if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
