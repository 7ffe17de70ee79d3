#!/usr/bin/env python3
"""Writes the chain lengths and inversions of a chain report as an include for the scan bench."""

import json
import sys


def main():
    report_path, include_path = sys.argv[1:3]
    with open(report_path) as handle:
        chains = sorted(json.load(handle)["chains"], key=lambda chain: chain["chain"])
    indices = [chain["chain"] for chain in chains]
    if indices != list(range(len(chains))):
        sys.exit("chain_table: the report's chains are %s, not 0 to %d" % (indices, len(chains) - 1))
    lengths = ", ".join(str(int(chain["length"])) for chain in chains)
    inverting = ", ".join("1'b1" if chain["inverting"] else "1'b0" for chain in chains)
    with open(include_path, "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("localparam bit CHAIN_INVERTING [CHAINS] = '{%s};\n" % inverting)


if __name__ == "__main__":
    main()
