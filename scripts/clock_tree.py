import argparse
import json
import sys
import textwrap

AREAS = ["west strip", "tile 0 lower", "tile 0 upper", "tile 1 lower", "tile 1 upper", "east strip"]
HOLD_CLASSES = ["SRAM inputs from registers", "functional, register to register"]


class ReportError(Exception):
    pass


def need(item, keys, where):
    for key in keys:
        if key not in item:
            raise ReportError(f"{where} has no '{key}'")


def check_summary(summary, where):
    if summary is None:
        raise ReportError(f"{where} has no register")
    need(summary, ("registers", "levels", "mean_level", "slow_ps", "fast_ps", "earliest", "latest"), where)
    if summary["registers"] <= 0:
        raise ReportError(f"{where} counts {summary['registers']} registers")
    counted = sum(summary["levels"].values())
    if counted != summary["registers"]:
        raise ReportError(f"{where}: {summary['registers']} registers, {counted} in its level histogram")
    for label in ("earliest", "latest"):
        leaf = summary[label]
        need(leaf, ("register", "net", "levels", "slow_ps", "cells"), f"{where}, {label} register")
        cells = leaf["cells"]
        if len(cells) != leaf["levels"] + 1:
            raise ReportError(f"{where}, {label} register: {leaf['levels']} levels, {len(cells) - 1} cells listed")
        total = cells[0]["in_ps"] + sum((cell["cell_ps"] or 0) + cell["wire_ps"] for cell in cells)
        if abs(total - leaf["slow_ps"]) > 0.25:
            raise ReportError(f"{where}, {label} register: its cells and wires add up to {total:.2f} ps, "
                              f"its arrival is {leaf['slow_ps']:.2f} ps")


def load(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except FileNotFoundError:
        raise ReportError(f"no report {path}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is no JSON: {error}")
    need(report, ("stage", "parasitics", "region", "tree", "areas", "srams", "hold", "gates"), path)
    check_summary(report["tree"], "the clk tree")
    names = [area.get("area") for area in report["areas"]]
    if names != AREAS:
        raise ReportError(f"{path} has the areas {names}, not the six expected")
    for area in report["areas"]:
        check_summary(area.get("summary"), f"the {area['area']}")
    summed = sum(area["summary"]["registers"] for area in report["areas"])
    if summed != report["tree"]["registers"]:
        raise ReportError(f"the clk tree has {report['tree']['registers']} registers, its areas {summed}")
    names = [item.get("class") for item in report["hold"]]
    if names != HOLD_CLASSES:
        raise ReportError(f"{path} has the hold classes {names}, not the two expected")
    for item in report["hold"]:
        if not item.get("paths"):
            raise ReportError(f"hold class '{item['class']}' has no path")
    need(report["gates"], ("icg_instances", "on_clk", "behind_own_gates", "areas"), "the clock gates")
    return report


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def paragraph(text):
    return textwrap.fill(text, 100) + "\n"


def name(text):
    return f"``{text}``"


def ps(value):
    return "" if value is None else f"{value:.1f}"


def levels(summary):
    present = sorted(int(level) for level in summary["levels"])
    return f"{present[0]} to {present[-1]} ({summary['mean_level']:.2f})"


def level_table(leaf):
    rows = []
    arrival = 0.0
    for cell in leaf["cells"]:
        if cell["level"] == 0:
            arrival = cell["in_ps"]
        arrival += (cell["cell_ps"] or 0) + cell["wire_ps"]
        rows.append([str(cell["level"]), name(cell["instance"]), cell["master"].replace("_ASAP7_75t_L", ""),
                     ps(cell["cell_ps"]), ps(cell["wire_ps"]), str(cell["fanout"]), f"{cell['wire_um']:.1f}",
                     ps(arrival)])
    return table(["level", "cell", "master", "cell ps", "wire ps", "fan-out", "net um", "arrival ps"], rows)


def path_totals(leaf):
    cells = sum(cell["cell_ps"] or 0 for cell in leaf["cells"])
    wires = sum(cell["wire_ps"] for cell in leaf["cells"])
    return cells, wires


def hold_rows(paths):
    return [[str(index), name(path["startpoint"]), name(path["endpoint"]), name(path["launch_net"]),
             name(path["capture_net"]), name(path["branch"]),
             f"{path['common_levels']} of {path['launch_levels']}/{path['capture_levels']}",
             ps(path["launch_ps"]), ps(path["capture_ps"]), ps(path["crpr_ps"]), ps(path["slack_ps"])]
            for index, path in enumerate(paths, 1)]


def main():
    parser = argparse.ArgumentParser(description="the clk tree by area, hold branch points and clock gates, "
                                                 "from clock_tree.tcl")
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        report = load(args.report)
    except ReportError as error:
        print(f"clock_tree: {error}", file=sys.stderr)
        return 1

    tree = report["tree"]
    region = report["region"]
    srams = report["srams"]
    out = []
    out.append(heading(f"Clock tree of clk at {report['stage']}", "="))
    out.append(paragraph(
        f"The clk tree reaches {tree['registers']:,} register clock pins and the clock pins of {len(srams)} "
        f"SRAMs, through {min(map(int, tree['levels']))} to {max(map(int, tree['levels']))} cells ({tree['mean_level']:.2f} on average). Clock gates count as levels, the "
        f"registers' own clock pins do not. Parasitics come from {report['parasitics']}, constraints from "
        f"{report['view']}. Arrivals are those of the rising edge at a pin, midway between early and late, "
        f"at the slow corner unless a column says otherwise."))

    out.append(heading("Areas", "-"))
    box = region["box_um"]
    out.append(paragraph(
        f"The areas come from the switched region {region['name']}, which spans x {box[0]:.2f} to {box[2]:.2f} um "
        f"and y {box[1]:.2f} to {box[3]:.2f} um. Registers left of it make the west strip and right of it the east "
        f"strip. Between the strips, x {region['tile_split_um']:.2f} um parts tile 0 from tile 1, and the region's "
        f"lower edge at y {region['mid_line_um']:.2f} um parts the lower halves from the upper ones. A register "
        f"belongs to the area that holds the centre of its cell."))
    rows = []
    for area in report["areas"]:
        summary = area["summary"]
        slow = summary["slow_ps"]
        rows.append([area["area"], f"{summary['registers']:,}", str(len(area["srams"])), levels(summary),
                     ps(slow["min"]), ps(slow["mean"]), ps(slow["max"]), ps(slow["spread"])])
    slow = tree["slow_ps"]
    rows.append(["whole tree", f"{tree['registers']:,}", str(len(srams)), levels(tree),
                 ps(slow["min"]), ps(slow["mean"]), ps(slow["max"]), ps(slow["spread"])])
    out.append(table(["area", "registers", "SRAMs", "levels (mean)", "min ps", "mean ps", "max ps", "spread ps"],
                     rows) + "\n")
    fast = tree["fast_ps"]
    blocks = sorted({block for area in report["areas"] for block in area.get("blocks", {})})
    if blocks:
        out.append(paragraph("The areas are parts of the die and do not follow the design's hierarchy. This table "
                             "counts the registers of each top-level instance in each area."))
        out.append(table(["instance"] + [area["area"] for area in report["areas"]],
                         [[name(block)] + [f"{area['blocks'].get(block, 0):,}" for area in report["areas"]]
                          for block in blocks]) + "\n")
    out.append(paragraph(
        f"At the fast corner the whole tree reaches its registers from {fast['min']:.1f} to {fast['max']:.1f} ps, "
        f"{fast['mean']:.1f} ps on average, a spread of {fast['spread']:.1f} ps."))
    every = sorted({int(level) for area in report["areas"] for level in area["summary"]["levels"]})
    out.append(table(["levels"] + [area["area"] for area in report["areas"]] + ["whole tree"],
                     [[str(level)] + [f"{area['summary']['levels'].get(str(level), 0):,}" for area in report["areas"]]
                      + [f"{tree['levels'].get(str(level), 0):,}"] for level in every]) + "\n")

    out.append(heading("SRAM clock pins", "-"))
    out.append(paragraph("Each SRAM hangs on a leaf net of the register tree. The register counts above leave "
                         "these pins out."))
    rows = [[name(sram["instance"]), sram["master"], sram["area"], name(sram["net"]), str(sram["levels"]),
             ps(sram["slow_ps"]), ps(sram["fast_ps"])]
            for sram in sorted(srams, key=lambda item: (AREAS.index(item["area"]), item["instance"]))]
    out.append(table(["SRAM", "master", "area", "leaf net", "levels", "slow ps", "fast ps"], rows) + "\n")

    out.append(heading("Earliest and latest registers", "-"))
    sources = report.get("wire_lengths", {})
    lengths = []
    if sources.get("dbWire"):
        lengths.append(f"Lengths of the {sources['dbWire']} routed nets add up the segments of the net's wire "
                       f"in the database, with their end extensions and without vias.")
    if sources.get("pin box"):
        lengths.append(f"The {sources['pin box']} nets without a wire are given the half perimeter of the box "
                       f"around their pins.")
    out.append(paragraph(
        "Each table runs from the clk port to a register's clock pin. Cell delay runs from the cell's clock "
        "input to its output, wire delay from its output to the next cell's input or to the register, and the "
        "fan-out and length are those of the net the cell drives. The port's row holds the wire to the first "
        "buffer, with the driving cell that the constraints put on every input. " + " ".join(lengths)))
    for label, summary in [("whole tree", tree)] + [(area["area"], area["summary"]) for area in report["areas"]]:
        out.append(heading(label[0].upper() + label[1:], "^"))
        for which in ("earliest", "latest"):
            leaf = summary[which]
            cells, wires = path_totals(leaf)
            out.append(paragraph(
                f"The {which} register, {name(leaf['register'])} on {name(leaf['net'])}, is clocked at "
                f"{leaf['slow_ps']:.1f} ps through {leaf['levels']} levels, with {cells:.1f} ps in cells and "
                f"{wires:.1f} ps in wires."))
            out.append(level_table(leaf) + "\n")

    out.append(heading("Hold paths and where their clocks part", "-"))
    out.append(paragraph(
        "The two largest classes of hold repair are timed at the fast corner. One holds the paths from "
        "registers into SRAM input pins, the other the paths between registers that end at a flop's D pin. Each path is the worst one into "
        "its endpoint. The leaf nets are those on the launching and capturing clock pins. The branch point is "
        "the last cell that both clock paths pass, and the common levels count the cells they share, of the "
        "launch and capture path's levels. Launch is the early arrival at the launching clock pin and capture "
        "the late arrival at the capturing one. The CRPR credit is what the timer gives back for the shared "
        "cells."))
    rows = []
    for item in report["hold"]:
        paths = item["paths"]
        depths = [path["common_levels"] for path in paths]
        credits = [path["crpr_ps"] for path in paths]
        rows.append([item["class"], f"{item['pins']:,}", str(len(paths)), ps(paths[0]["slack_ps"]),
                     ps(paths[-1]["slack_ps"]), f"{min(depths)} to {max(depths)}",
                     f"{min(credits):.1f} to {max(credits):.1f}"])
    out.append(table(["class", "pins", "paths", "worst slack ps", "last slack ps", "common levels", "CRPR ps"],
                     rows) + "\n")
    off = [path for item in report["hold"] for path in item["paths"]
           if "branch_spread_ps" in path and abs(path["branch_spread_ps"] - path["crpr_ps"]) > 0.05]
    if off:
        out.append(paragraph(f"On {len(off)} paths the CRPR credit differs from the gap between early and late "
                             f"arrival at the branch cell's output, so the timer parts those clocks elsewhere."))
    else:
        out.append(paragraph("On every path the CRPR credit equals the gap between early and late arrival at the "
                             "branch cell's output, so the timer parts the clocks at the same cell."))

    functional = report["hold"][1]["paths"][:10]
    out.append(heading("Worst ten functional ends from registers", "^"))
    rows = [[str(index), name(path["endpoint"]), name(path["startpoint"]), name(path["branch"]),
             path["branch_master"].replace("_ASAP7_75t_L", ""),
             f"{path['common_levels']} of {path['launch_levels']}/{path['capture_levels']}",
             ps(path["capture_ps"] - path["launch_ps"]), ps(path["crpr_ps"]), ps(path["slack_ps"])]
            for index, path in enumerate(functional, 1)]
    out.append(table(["rank", "endpoint", "startpoint", "branch point", "master", "common levels",
                      "capture - launch ps", "CRPR ps", "slack ps"], rows) + "\n")
    header = ["rank", "startpoint", "endpoint", "launch leaf", "capture leaf", "branch point", "common levels",
              "launch ps", "capture ps", "CRPR ps", "slack ps"]
    for item in report["hold"]:
        title = item["class"][0].upper() + item["class"][1:]
        out.append(heading(f"{title}, worst {len(item['paths'])}", "^"))
        out.append(table(header, hold_rows(item["paths"])) + "\n")

    gates = report["gates"]
    out.append(heading("Clock gates", "-"))
    out.append(paragraph(
        f"The design holds {gates['icg_instances']:,} clock gates, {gates['on_clk']:,} of them on clk and "
        f"{gates.get('on_hclk', 0):,} on hclk. On clk, {name(gates.get('region_gate', ''))} gates the switched "
        f"region's {gates.get('behind_region_gate', 0):,} registers. The other {gates.get('own_gates', 0):,} gates "
        f"stand in front of {gates['behind_own_gates']:,} registers, at most {gates.get('most_behind_one', 0)} "
        f"behind one gate ({name(gates.get('widest_gate', ''))}), and "
        f"{gates.get('gates_without_register', 0) or 'none'} of them stand only in front of other gates. "
        f"Below, a register is gated when such a gate stands on its clock path, and plain otherwise, whether or "
        f"not the region's gate does."))
    rows = []
    for area in gates["areas"]:
        row = [area["area"]]
        for kind in ("gated", "plain"):
            group = area.get(kind)
            row += ["0", "", ""] if group is None else [
                f"{group['registers']:,}", ps(group["slow_ps"]["mean"]), f"{group['mean_level']:.2f}"]
        both = area.get("gated") and area.get("plain")
        row.append(ps(area["gated"]["slow_ps"]["mean"] - area["plain"]["slow_ps"]["mean"]) if both else "")
        rows.append(row)
    out.append(table(["area", "gated", "mean ps", "levels", "plain", "mean ps", "levels", "gated - plain ps"],
                     rows) + "\n")
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
