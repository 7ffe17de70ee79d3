#!/usr/bin/env python3
"""Writes a DEF and a chain report with one always-on chain of 801 flops into a folder."""

import json
import os
import sys

LENGTH = 801


def main():
    folder = sys.argv[1]
    flops = ["f%d" % index for index in range(LENGTH)]
    components = ["    - %s SDFHx1_ASAP7_75t_L + PLACED ( %d 2160 ) N ;" % (flop, 1000 + 540 * index)
                  for index, flop in enumerate(flops)]
    components.append("    - scan_out_driver_0 BUFx2_ASAP7_75t_L + PLACED ( 1000 4320 ) N ;")
    nets = ["    - clk ( PIN clk ) %s + USE CLOCK ;" % " ".join("( %s CLK )" % flop for flop in flops),
            "    - scan_en ( PIN scan_en ) %s + USE SIGNAL ;" % " ".join("( %s SE )" % flop for flop in flops),
            "    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;"]
    for index, flop in enumerate(flops):
        target = "( f%d SI )" % (index + 1) if index + 1 < LENGTH else "( scan_out_driver_0 A )"
        nets.append("    - %s_qn ( %s QN ) %s + USE SIGNAL ;" % (flop, flop, target))
    nets.append("    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_driver_0 Y ) + USE SIGNAL ;")
    pins = ["    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;",
            "    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;",
            "    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;",
            "    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;"]
    lines = ["VERSION 5.8 ;", "DESIGN otx_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 500000 10000 ) ;",
             "COMPONENTS %d ;" % len(components)] + components + ["END COMPONENTS",
             "PINS %d ;" % len(pins)] + pins + ["END PINS", "NETS %d ;" % len(nets)] + nets + \
            ["END NETS", "END DESIGN"]
    with open(os.path.join(folder, "placed.def"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    report = {"max_length": 800, "held": [], "left_out": [], "chains": [{
        "chain": 0, "class": "always_on", "clock_root": "clk", "length": LENGTH, "inverting": LENGTH % 2 == 1,
        "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "output_cell": "scan_out_driver_0",
        "clamp": None, "flops": flops}]}
    with open(os.path.join(folder, "scan_chains.json"), "w") as handle:
        json.dump(report, handle, indent=2)


if __name__ == "__main__":
    main()
