#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan of doc/spec.rst."""

import argparse
import glob
import os
import re
import sys

WEST_STRIP_UM = (20.0, 45.0)
EAST_STRIP_UM = 30.0
STRIP_TOLERANCE_UM = 1.0
MACRO_GAP_UM = 1.0
UTILIZATION_PCT = 63.0
DIE_UM = (0.0, 0.0, 296.27, 198.856)
CORE_UM = (2.052, 2.16, 294.246, 196.83)
UTILIZATION_TOLERANCE_PCT = 1.5
EGRESS_SPAN_UM = 60.0
SHORT_ROW_UM = 14.0
CLAMP_REACH_UM = 5.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SOUTH_PORTS = re.compile(r"^(clk|rst_n|hclk|hresetn|h[a-z]+|pwr_sw_\w+|scan_\w+)(\[\d+\])?$")
MACRO_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_(ingress|desc|asm)_sram\.u_mem$")
PHYSICAL_CLASSES = {"CORE WELLTAP", "ENDCAP", "CORE SPACER", "CORE ANTENNACELL"}


class Unreadable(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"class": "CORE", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable("no LEF macro sizes read")
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Unreadable("statement without its closing semicolon: " + " ".join(text)[:80])


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "regions": {}, "groups": {},
              "blockages": [], "net_layers": set(), "special_layers": {}}
    with open(path) as handle:
        lines = handle.readlines()
    section = None
    body = []
    sections = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                sections[section] = body
                section, body = None, []
            else:
                body.append(line)
            continue
        if words[0] in ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "BLOCKAGES", "NETS",
                        "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            section = words[0]
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise Unreadable("DIEAREA is not a rectangle")
            design["die"] = tuple(numbers)
        elif words[0] == "ROW":
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
            if not match:
                raise Unreadable("unparsed ROW: " + line.strip())
            x, y, orient, count, _, step, _ = match.groups()
            design["rows"].append((float(x), float(y), float(x) + int(count) * float(step)))
    if section:
        raise Unreadable("section %s has no END" % section)
    for needed in ("dbu", "die"):
        if needed not in design:
            raise Unreadable("no %s in the DEF" % needed)
    for needed in ("COMPONENTS", "PINS", "REGIONS", "GROUPS"):
        if needed not in sections:
            raise Unreadable("no %s section in the DEF" % needed)

    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)(.*);$", statement)
        if not match:
            raise Unreadable("unparsed component: " + statement[:80])
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "place": (float(placed.group(2)), float(placed.group(3)), placed.group(4)) if placed else None,
            "timing": "+ SOURCE TIMING" in rest,
        }

    for statement in statements(sections["PINS"]):
        match = re.match(r"- (\S+) ", statement)
        if not match:
            raise Unreadable("unparsed pin: " + statement[:80])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        design["pins"][match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
            "special": special,
        }

    for statement in statements(sections["REGIONS"]):
        match = re.match(r"- (\S+) (.*);$", statement)
        if not match:
            raise Unreadable("unparsed region: " + statement[:80])
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        kind = re.search(r"\+ TYPE (\S+)", match.group(2))
        design["regions"][match.group(1)] = {
            "boxes": [tuple(float(value) for value in box) for box in boxes],
            "type": kind.group(1) if kind else None,
        }

    for statement in statements(sections["GROUPS"]):
        match = re.match(r"- (\S+) (.*);$", statement)
        if not match:
            raise Unreadable("unparsed group: " + statement[:80])
        members, _, options = match.group(2).partition("+")
        region = re.search(r"REGION (\S+)", options)
        design["groups"][match.group(1)] = {
            "members": set(member.replace("\\", "") for member in members.split()),
            "region": region.group(1) if region else None,
        }

    for statement in statements(sections.get("BLOCKAGES", [])):
        if statement.startswith("- PLACEMENT"):
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append(tuple(float(value) for value in box))

    for statement in statements(sections.get("NETS", [])):
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            design["net_layers"].add(layer)

    for statement in statements(sections.get("SPECIALNETS", [])):
        match = re.match(r"- (\S+)", statement)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED) (\S+)", statement):
            design["special_layers"].setdefault(layer, set()).add(match.group(1))
    return design


def box_of(component, sizes, dbu):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width * dbu, y + height * dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def check(design, sizes, settings):
    misses = []
    notes = []
    dbu = design["dbu"]

    def um(value):
        return value / dbu

    # settings
    expected = {"PLATFORM": "asap7", "DESIGN_NAME": "otx_top",
                "MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
    for key, value in expected.items():
        if settings.get(key) != value:
            misses.append("setting %s is %r, not %s" % (key, settings.get(key), value))
    for key, frozen in (("DIE_AREA", DIE_UM), ("CORE_AREA", CORE_UM)):
        try:
            given = tuple(float(word) for word in settings.get(key, "").split())
        except ValueError:
            given = ()
        if len(given) != 4 or any(abs(a - b) > 0.0005 for a, b in zip(given, frozen)):
            misses.append("setting %s is %r, not the frozen %s" % (key, settings.get(key),
                                                                 " ".join("%g" % v for v in frozen)))

    # the outline frozen with the RTL
    die = tuple(um(value) for value in design["die"])
    notes.append("die %.3f x %.3f um, %.1f um2" % (die[2] - die[0], die[3] - die[1],
                                                   (die[2] - die[0]) * (die[3] - die[1])))
    if any(abs(a - b) > 0.0005 for a, b in zip(die, DIE_UM)):
        misses.append("die is (%s) um, not the frozen (%s) um" % (
            ", ".join("%g" % v for v in die), ", ".join("%g" % v for v in DIE_UM)))

    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise Unreadable("no LEF size for %s (%s)" % (name, component["master"]))
        if component["place"] is None:
            misses.append("%s is not placed" % name)
    if any("not placed" in miss for miss in misses):
        return misses, notes

    # outline
    if not design["rows"]:
        raise Unreadable("no rows")
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), 0.0)
    row_height = None
    for component in design["components"].values():
        if sizes[component["master"]]["class"] == "CORE":
            row_height = sizes[component["master"]]["size"][1] * dbu
            break
    if row_height is None:
        raise Unreadable("no standard cell to give the row height")
    core = core[:3] + (max(row[1] for row in design["rows"]) + row_height,)
    core_width, core_height = um(core[2] - core[0]), um(core[3] - core[1])
    ratio = core_width / core_height
    notes.append("core %.1f x %.1f um, width:height %.3f" % (core_width, core_height, ratio))
    if abs(ratio - 1.5) > 0.015:
        misses.append("core outline is %.3f:1, not 3:2" % ratio)
    rows_um = tuple(um(value) for value in core)
    if any(abs(a - b) > 0.0005 for a, b in zip(rows_um, CORE_UM)):
        misses.append("rows span (%s) um, not the frozen core (%s) um" % (
            ", ".join("%g" % v for v in rows_um), ", ".join("%g" % v for v in CORE_UM)))

    macros = {}
    cells = {}
    for name, component in design["components"].items():
        kind = sizes[component["master"]]["class"]
        if kind.startswith("BLOCK"):
            macros[name] = component
        elif kind not in PHYSICAL_CLASSES:
            cells[name] = component

    # utilization of the netlist's cells and macros as the floorplan sized it, scan flops counted
    # as the plain flops that they replaced
    plain_area = 0.0
    actual_area = 0.0
    for name, component in list(macros.items()) + list(cells.items()):
        if component["timing"]:
            continue
        width, height = sizes[component["master"]]["size"]
        actual_area += width * height
        plain = re.sub(r"^SDF([HL])x(\d)_", r"DFF\1QNx\2_", component["master"])
        if plain in sizes:
            width, height = sizes[plain]["size"]
        plain_area += width * height
    utilization = 100.0 * plain_area / (core_width * core_height)
    notes.append("utilization of netlist cells and macros %.1f %%, %.1f %% with the scan flops" % (
        utilization, 100.0 * actual_area / (core_width * core_height)))
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        misses.append("utilization at the floorplan is %.1f %%, not %.0f %%" % (utilization, UTILIZATION_PCT))

    # macros by lane tile
    lanes = {}
    shape = []
    for name, component in macros.items():
        match = MACRO_NAME.match(name)
        if not match:
            shape.append("macro %s is none of a lane's SRAMs" % name)
            continue
        lanes.setdefault(int(match.group(1)), {})[match.group(2)] = component
    count = len(lanes)
    if count < 4 or count > 8 or count % 2 or sorted(lanes) != list(range(count)):
        shape.append("lanes with SRAMs: %s, expected 0 to LANES-1 with LANES even, 4 to 8" % sorted(lanes))
    for lane, kinds in sorted(lanes.items()):
        if sorted(kinds) != ["asm", "desc", "ingress"]:
            shape.append("lane %d has SRAMs %s" % (lane, sorted(kinds)))
    if shape:
        return misses + shape, notes
    tiles = count // 2
    boxes = {(lane, kind): box_of(component, sizes, dbu)
             for lane, kinds in lanes.items() for kind, component in kinds.items()}
    mid_line = max(box[3] for (lane, kind), box in boxes.items() if lane < tiles)
    notes.append("mid-line at %.2f um" % um(mid_line))
    half_width = 0.1 * dbu
    for lane, kinds in sorted(lanes.items()):
        upper = lane >= tiles
        for kind, component in kinds.items():
            orient = component["place"][2]
            if kind == "desc":
                wanted = "S" if upper else "FN"
            else:
                wanted = "FS" if upper else "N"
            if orient != wanted:
                misses.append("lane %d %s SRAM is %s, not %s (%s)" % (
                    lane, kind, orient, wanted,
                    "mirrored, pins east" if kind == "desc" else "pins west"))
            box = boxes[(lane, kind)]
            if upper and box[1] < mid_line - half_width:
                misses.append("lane %d %s SRAM lies below the mid-line" % (lane, kind))
            if not upper and box[3] > mid_line + half_width:
                misses.append("lane %d %s SRAM lies above the mid-line" % (lane, kind))
        desc, ingress, assembly = (boxes[(lane, kind)] for kind in ("desc", "ingress", "asm"))
        if abs(ingress[0] - assembly[0]) > half_width:
            misses.append("lane %d ingress and assembly SRAMs are not stacked" % lane)
        if desc[2] > ingress[0]:
            misses.append("lane %d descriptor SRAM is not west of its ingress and assembly stack" % lane)
        # the upper macros stand up to a micron above the lower ones, for M4 spacing
        for edge in (ingress[1], desc[1]) if upper else (ingress[3], desc[3]):
            gap = edge - mid_line
            if not -half_width <= gap <= (MACRO_GAP_UM * dbu if upper else half_width):
                misses.append("lane %d SRAMs do not stand on the mid-line" % lane)
                break
    for tile in range(tiles):
        lower, upper = boxes[(tile, "desc")], boxes[(tile + tiles, "desc")]
        if abs(lower[0] - upper[0]) > half_width:
            misses.append("lanes %d and %d do not share a tile" % (tile, tile + tiles))
        if tile and boxes[(tile, "desc")][0] <= boxes[(tile - 1, "desc")][0]:
            misses.append("lane %d is not east of lane %d" % (tile, tile - 1))

    # keep-outs: no cell in a macro's halo, no short row beside a macro
    halo = float(settings.get("MACRO_ROWS_HALO_X", "2")) * dbu
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    crowded = [name for name, component in cells.items()
               if any(overlaps(box_of(component, sizes, dbu), zone) for zone in halos)]
    if crowded:
        misses.append("%d cells inside a macro's halo, such as %s" % (len(crowded), crowded[0]))
    reach = halo + 0.6 * dbu
    for x0, y0, x1 in design["rows"]:
        row = (x0, y0, x1, y0 + row_height)
        if any(overlaps(row, box) for box in boxes.values()):
            misses.append("row at (%.2f, %.2f) um runs under a macro" % (um(x0), um(y0)))
            continue
        if x1 - x0 >= SHORT_ROW_UM * dbu:
            continue
        reach_box = (x0 - reach, y0, x1 + reach, y0 + row_height)
        if any(overlaps(reach_box, box) for box in boxes.values()) and \
                not any(inside(row, blockage) for blockage in design["blockages"]):
            misses.append("row of %.2f um at (%.2f, %.2f) um beside a macro is open" % (
                um(x1 - x0), um(x0), um(y0)))

    # pins by edge
    die = design["die"]
    die_mid = (die[1] + die[3]) / 2
    edge_slack = 0.5 * dbu
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if pin["at"] is None:
            misses.append("pin %s is not placed" % name)
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            misses.append("pin %s is on %s" % (name, pin["layer"]))
        x, y = pin["at"]
        if base.startswith("s_axis_"):
            if x - die[0] > edge_slack:
                misses.append("pin %s is not on the west edge" % name)
        elif base.startswith("m_axis_"):
            if die[2] - x > edge_slack or abs(y - die_mid) > EGRESS_SPAN_UM * dbu:
                misses.append("pin %s is not on the east edge within %.0f um of its middle" % (name, EGRESS_SPAN_UM))
        elif SOUTH_PORTS.match(name):
            if y - die[1] > edge_slack:
                misses.append("pin %s is not on the south edge" % name)
        else:
            misses.append("pin %s belongs to no edge" % name)

    # routing layers
    for layer in sorted(design["net_layers"]):
        if layer not in SIGNAL_LAYERS:
            misses.append("signal wires on %s" % layer)
    for layer in ("M8", "M9"):
        for net in sorted(design["special_layers"].get(layer, ())):
            if net not in ("VDD", "VDD_SW", "VSS"):
                misses.append("net %s on %s, which carries power only" % (net, layer))

    # switched region over the upper half between the strips
    region = design["regions"].get("VDD_SW")
    group = design["groups"].get("VDD_SW")
    if region is None or group is None or len(region["boxes"]) != 1:
        misses.append("no VDD_SW region of one box with its group")
        return misses, notes
    area_box = region["boxes"][0]
    if region["type"] != "FENCE":
        misses.append("VDD_SW region is %s, not a fence" % region["type"])
    if abs(area_box[1] - mid_line) > half_width or abs(area_box[3] - core[3]) > half_width:
        misses.append("VDD_SW region spans %.2f to %.2f um, not the mid-line to the core's top" % (
            um(area_box[1]), um(area_box[3])))
    west, east = um(area_box[0] - core[0]), um(core[2] - area_box[2])
    notes.append("region from %.2f um off the west edge to %.2f um off the east edge" % (west, east))
    if not WEST_STRIP_UM[0] - STRIP_TOLERANCE_UM <= west <= WEST_STRIP_UM[1] or \
            abs(east - EAST_STRIP_UM) > STRIP_TOLERANCE_UM:
        misses.append("VDD_SW region leaves %.2f um west and %.2f um east, not %.0f to %.0f and %.0f" % (
            west, east, WEST_STRIP_UM[0], WEST_STRIP_UM[1], EAST_STRIP_UM))
    switched = re.compile(r"^(g_lane\[(%s)\]|g_half\[1\])\." % "|".join(
        str(lane) for lane in range(tiles, count)))
    outside, ungrouped, intruders = [], [], []
    for name, component in cells.items():
        box = box_of(component, sizes, dbu)
        member = name in group["members"]
        if switched.match(name) and not member:
            ungrouped.append(name)
        if member and not inside(box, area_box):
            outside.append(name)
        if not member and overlaps(box, area_box):
            intruders.append(name)
    if ungrouped:
        misses.append("%d upper-lane cells are not in VDD_SW, such as %s" % (len(ungrouped), ungrouped[0]))
    if outside:
        misses.append("%d VDD_SW cells lie outside the region, such as %s" % (len(outside), outside[0]))
    if intruders:
        misses.append("%d always-on cells lie in the region, such as %s" % (len(intruders), intruders[0]))
    notes.append("%d cells in VDD_SW" % len([name for name in cells if name in group["members"]]))

    # clamp columns just outside the region's west and east edges
    for side, edge in (("west", area_box[0]), ("east", area_box[2])):
        clamps = [name for name in cells if re.search(r"(^|\.)u_clamp_" + side, name)]
        if not clamps:
            misses.append("no %s clamps" % side)
        for name in clamps:
            box = box_of(cells[name], sizes, dbu)
            distance = edge - box[2] if side == "west" else box[0] - edge
            if distance < 0 or distance > CLAMP_REACH_UM * dbu or box[1] < area_box[1] - half_width:
                misses.append("clamp %s is not in the %s column beside the region" % (name, side))
                break
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files with the cell and macro sizes; default the platform's")
    arguments = parser.parse_args()
    try:
        lefs = arguments.lef or [path for path in glob.glob(os.path.join(
            os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef"))
            if "tech" not in os.path.basename(path)]
        sizes = read_lef_sizes(lefs)
        settings = read_config(arguments.config)
        design = read_def(arguments.def_file)
        misses, notes = check(design, sizes, settings)
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print("check_floorplan: cannot read: %s" % error)
        return 2
    for note in notes:
        print("check_floorplan: " + note)
    for miss in misses:
        print("check_floorplan: MISS " + miss)
    print("check_floorplan: %s" % ("FAIL, %d misses" % len(misses) if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
