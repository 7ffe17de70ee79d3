#!/usr/bin/env python3
"""Judges one item of the routed design's own checks (scripts/final_checks.tcl)."""
import argparse
import json
import re
import sys

LIMITS = {
    "unconstrained": ("unconstrained", lambda v: v == 0, "unconstrained endpoints or unclocked registers"),
    "macros": ("macros_illegal", lambda v: v == 0, "macros not placed legally"),
    "supplies": ("supply_unconnected", lambda v: v == 0, "supply pins or grids not connected"),
    "unrouted": ("unrouted", lambda v: v == 0, "signal nets without wires"),
    "drc": ("router_drc", lambda v: v == 0, "router violations"),
    "setup": ("setup_wns_ps", lambda v: v >= 0, "setup WNS (ps)"),
    "hold": ("hold_wns_ps", lambda v: v >= 0, "hold WNS (ps)"),
}


def sdc_refusals(log_path):
    inside = False
    refused = []
    with open(log_path) as log:
        for line in log:
            if "final checks: reading constraints" in line:
                inside = True
            elif "final checks: constraints read" in line:
                return refused
            elif inside and re.search(r"(WARNING|ERROR) STA-\d+", line):
                refused.append(line.strip())
    raise SystemExit(f"{log_path}: the constraints section is missing or incomplete")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("item", choices=sorted(LIMITS) + ["sdc"])
    parser.add_argument("results", help="final_checks.json")
    parser.add_argument("--log", help="log of the checks' session, for the sdc item")
    args = parser.parse_args()

    if args.item == "sdc":
        if not args.log:
            raise SystemExit("sdc: give --log")
        refused = sdc_refusals(args.log)
        for line in refused[:20]:
            print(line)
        print(f"sdc: {len(refused)} warnings while reading the constraints")
        return 1 if refused else 0

    with open(args.results) as file:
        results = json.load(file)
    key, passes, label = LIMITS[args.item]
    if key not in results:
        raise SystemExit(f"{args.results}: no figure {key}")
    value = results[key]
    if not isinstance(value, (int, float)):
        raise SystemExit(f"{args.results}: {key} is not a number")
    verdict = "pass" if passes(value) else "FAIL"
    print(f"{args.item}: {label} {value}: {verdict}")
    return 0 if passes(value) else 1


if __name__ == "__main__":
    sys.exit(main())
