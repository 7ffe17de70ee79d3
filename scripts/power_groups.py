import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro"]
KINDS = ["internal", "switching", "leakage"]
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
TOLERANCE_MW = 0.001


class ReportError(Exception):
    pass


def read_config(path, seen=None):
    seen = seen or set()
    if path in seen:
        raise ReportError(f"{path} includes itself")
    seen.add(path)
    try:
        config = tomllib.loads(Path(path).read_text())
    except FileNotFoundError:
        raise ReportError(f"no configuration {path}")
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{path} is no TOML: {error}")
    macros = {entry["name"] for entry in config.get("macro", [])}
    estimates = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        more_macros, more_estimates = read_config(name, seen)
        macros |= more_macros
        estimates |= more_estimates
    return macros, estimates


def read_groups(path):
    try:
        lines = path.read_text().splitlines()
    except FileNotFoundError:
        raise ReportError(f"no {path}")
    group_of = {}
    finished = False
    for number, line in enumerate(lines, 1):
        if match := re.fullmatch(r"GROUP (clock|sequential) (\S+)", line):
            group_of[match[2]] = match[1]
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not (re.fullmatch(r"CLOCK \S+ \S+ \d+", line) or line.startswith(("[WARNING", "[INFO"))):
            raise ReportError(f"{path} line {number} is not understood: {line[:100]}")
    if not finished:
        raise ReportError(f"{path} has no SCRIPT FINISHED, so the timer stopped early")
    for group in ("clock", "sequential"):
        if group not in group_of.values():
            raise ReportError(f"{path} names no {group} instance")
    return group_of


def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except FileNotFoundError:
        raise ReportError(f"no {path}")
    if not lines or lines[0] != HEADER:
        raise ReportError(f"{path} does not begin with the header of sign-off's instance table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise ReportError(f"{path} line {number} is not an instance with four powers: {line[:100]}")
        if not all(math.isfinite(value) for value in watts):
            raise ReportError(f"{path} line {number} has a power that is not a number: {line[:100]}")
        if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            raise ReportError(f"{path} line {number}: its three parts do not add up to its total")
        rows.append((fields[0], fields[1], watts))
    if not rows:
        raise ReportError(f"{path} has no instance")
    return rows


def read_figures(path):
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        raise ReportError(f"no report {path}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is no JSON: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise ReportError(f"{path} has no power check")
    if power.get("status") != "pass":
        raise ReportError(f"{path}: the power check is '{power.get('status')}', not pass")
    figures = {}
    for name in ["power_mw", "pad_power_mw"] + [f"{part}_power_mw" for part in KINDS + GROUPS]:
        entry = power.get("figures", {}).get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            raise ReportError(f"{path} has no figure {name} in its power check")
        figures[name] = entry["value"]
    return figures


def measure(rows, group_of, macros, estimates):
    names = {name for name, _, _ in rows}
    if missing := sorted(set(group_of) - names):
        raise ReportError(f"{len(missing)} instances of the clock log are not in the instance table, {missing[0]} first")
    for master, milliwatts in estimates.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise ReportError(f"power.macro_mw gives {master} {milliwatts!r}, not a power above zero")
    cells = {cell for _, cell, _ in rows}
    if absent := sorted((macros | set(estimates)) - cells):
        raise ReportError(f"the configuration names the macro {absent[0]}, which has no instance in the table")

    # sign-off adds power.macro_mw to each macro on top of its Liberty power, which is all that the table holds
    parts = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    estimated = 0.0
    for name, cell, watts in rows:
        group = "macro" if cell in macros or cell in estimates else group_of.get(name, "combinational")
        for index in range(3):
            parts[group][index] += watts[index] * 1e3
        counts[group] += 1
        masters[group][cell] += 1
        if group == "macro":
            estimated += estimates.get(cell, 0.0)
    return parts, counts, masters, estimated


def compare(figures, parts, estimated):
    mine = {f"{group}_power_mw": sum(parts[group]) for group in GROUPS}
    mine["macro_power_mw"] += estimated
    for index, kind in enumerate(KINDS):
        mine[f"{kind}_power_mw"] = sum(parts[group][index] for group in GROUPS)
    mine["power_mw"] = sum(mine[f"{group}_power_mw"] for group in GROUPS)
    mine["pad_power_mw"] = 0.0
    for name, value in mine.items():
        if abs(value - figures[name]) > TOLERANCE_MW:
            raise ReportError(f"{name} is {figures[name]:.3f} mW in the report, "
                              f"but the instance table and the groups give {value:.3f} mW")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def row(label, count, parts, extra=0.0):
    return [label, f"{count:,}"] + [f"{value:.2f}" for value in parts] + [f"{sum(parts) + extra:.2f}"]


def main():
    parser = argparse.ArgumentParser(description="sign-off power by group, and the clock network's power")
    parser.add_argument("folder", help="the power folder of a sign-off run, with report.json beside it")
    parser.add_argument("--config", default="signoff/otx.toml")
    args = parser.parse_args()
    folder = Path(args.folder)
    try:
        macros, estimates = read_config(args.config)
        group_of = read_groups(folder / "clocks.log")
        rows = read_instances(folder / "instances.tsv")
        figures = read_figures(folder.parent / "report.json")
        parts, counts, masters, estimated = measure(rows, group_of, macros, estimates)
        compare(figures, parts, estimated)
    except ReportError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    cells = [sum(parts[group][index] for group in GROUPS[:3]) for index in range(3)]
    print(table(["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW"], [
        row("clock", counts["clock"], parts["clock"]),
        row("sequential", counts["sequential"], parts["sequential"]),
        row("combinational", counts["combinational"], parts["combinational"]),
        row("standard cells", sum(counts[group] for group in GROUPS[:3]), cells),
        row("macro, Liberty", counts["macro"], parts["macro"]),
        ["macro, power.macro_mw", "", "", "", "", f"{estimated:.2f}"],
        row("macro", counts["macro"], parts["macro"], estimated),
        ["total", f"{len(rows):,}", "", "", "", f"{figures['power_mw']:.2f}"],
    ]))
    print()
    clock = parts["clock"]
    kinds = ", ".join(f"{count:,} {cell}" for cell, count in masters["clock"].most_common())
    print(f"clock network: {sum(clock):.2f} mW (internal {clock[0]:.2f}, switching {clock[1]:.2f}, "
          f"leakage {clock[2]:.2f}) in {counts['clock']:,} cells: {kinds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
