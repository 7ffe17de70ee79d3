#!/usr/bin/env python3
"""Setup slack of the worst endpoints, the flow's own timing against sign-off's table.

Reads the flow's endpoints (final_timing_VIEW_CORNER.endpoints.tsv: endpoint, slack in ps, start) and
sign-off's timing table of the same mode and corner (sta.tsv: rows 'slack max ...' with the slack in
ns), and writes a table of the N worst endpoints by sign-off and the N worst by the flow, with the gap
(flow minus sign-off). An endpoint that the flow lists within 50 ps but sign-off does not time, or a
line that does not parse, fails the run.
"""
import argparse
import sys


def read_flow(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"{path}:{number}: not endpoint, slack, start")
            slacks[fields[0]] = (float(fields[1]), fields[2])
    if not slacks:
        raise SystemExit(f"{path}: no endpoints")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                raise SystemExit(f"{path}:{number}: a slack row with {len(fields)} fields")
            value = float(fields[4]) * 1000.0
            if fields[5] not in slacks or value < slacks[fields[5]][0]:
                slacks[fields[5]] = (value, fields[6])
    if not slacks:
        raise SystemExit(f"{path}: no setup slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    missing = [name for name in flow if name not in signoff]
    if missing:
        raise SystemExit(f"sign-off does not time {len(missing)} endpoints that the flow does, such as {missing[0]}")
    worst = sorted(signoff, key=lambda name: signoff[name][0])[:args.count]
    worst += [name for name in sorted(flow, key=lambda name: flow[name][0])[:args.count] if name not in worst]
    rows = []
    for name in worst:
        flow_slack = flow[name][0] if name in flow else None
        signoff_slack = signoff[name][0]
        gap = "" if flow_slack is None else f"{flow_slack - signoff_slack:+.1f}"
        flow_text = "over 50" if flow_slack is None else f"{flow_slack:.1f}"
        rows.append((name, signoff[name][1], f"{signoff_slack:.1f}", flow_text, gap))
    headers = ("Endpoint", "Start (sign-off)", "Sign-off (ps)", "Flow (ps)", "Gap (ps)")
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(5)]
    line = "  ".join("=" * width for width in widths)
    if args.title:
        print(args.title)
        print()
    print(line)
    print("  ".join(headers[i].ljust(widths[i]) for i in range(5)).rstrip())
    print(line)
    for row in rows:
        print("  ".join(row[i].ljust(widths[i]) for i in range(5)).rstrip())
    print(line)
    gaps = [flow[name][0] - signoff[name][0] for name in worst if name in flow]
    print()
    print(f"{len(rows)} endpoints; flow minus sign-off from {min(gaps):+.1f} to {max(gaps):+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
