#!/usr/bin/env python3
"""Puts the per-view timing of the routed design (scripts/final_timing.tcl) into the own checks' report.

setup_wns_ps is the worst setup slack over sign-off's modes (func, upper_off) at every corner timed;
hold_wns_ps the worst hold slack over every view, the one with scan_en free included. A view that is
missing, unreadable or without its figures fails the merge: it is never read as a pass.
"""
import argparse
import json
import sys

SETUP_VIEWS = ("func", "upper_off")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", help="final_checks.json, rewritten in place")
    parser.add_argument("timing", nargs="+", help="final_timing_VIEW_CORNERS.json files")
    args = parser.parse_args()

    with open(args.checks) as file:
        checks = json.load(file)
    setups, holds, seen = [], [], set()
    for path in args.timing:
        try:
            with open(path) as file:
                timing = json.load(file)
        except (OSError, ValueError) as error:
            raise SystemExit(f"{path}: {error}")
        view = timing.get("view")
        for key in ("hold_wns_ps", "hold_tns_ps") + (("setup_wns_ps", "setup_tns_ps") if view in SETUP_VIEWS else ()):
            if not isinstance(timing.get(key), (int, float)):
                raise SystemExit(f"{path}: no figure {key}")
        tag = f"{view}_{timing.get('corners', '').replace(' ', '_')}"
        seen.add(view)
        holds.append((timing["hold_wns_ps"], tag))
        if view in SETUP_VIEWS:
            setups.append((timing["setup_wns_ps"], tag))
        for key, value in timing.items():
            if key not in ("view", "corners"):
                checks[f"{tag}.{key}"] = value
    missing = [view for view in SETUP_VIEWS + ("free",) if view not in seen]
    if missing:
        raise SystemExit(f"no timing for the views {', '.join(missing)}")
    checks["setup_wns_ps"], worst_setup = min(setups)
    checks["hold_wns_ps"], worst_hold = min(holds)
    checks["setup_worst_view"] = worst_setup
    checks["hold_worst_view"] = worst_hold
    with open(args.checks, "w") as file:
        json.dump(checks, file, indent=2)
    print(f"setup {checks['setup_wns_ps']} ps ({worst_setup}), hold {checks['hold_wns_ps']} ps ({worst_hold})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
