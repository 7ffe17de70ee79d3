#!/usr/bin/env python3
"""Writes one bad variant of good.def."""

import sys

REGISTER = "( u_control.u_power.clamp_open$_DFF_P_ CLK )"
TRUNK = "clkbuf_1_0__f_clk"
SWITCHED_LEAF = "( clkbuf_0_u_region_clock_gate.gclk Y )"

VARIANTS = {
    "behind_switched": [
        (REGISTER + "\n", "\n"),
        (SWITCHED_LEAF, SWITCHED_LEAF + " " + REGISTER),
    ],
    "trunk_switched": [
        ("( %s VDD ) " % TRUNK, ""),
        ("( PIN VDD_SW ) ", "( PIN VDD_SW ) ( %s VDD ) " % TRUNK),
        ("- VDD_SW clkbuf_0", "- VDD_SW %s clkbuf_0" % TRUNK),
        ("%s BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 1000 )" % TRUNK,
         "%s BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 8000 8000 )" % TRUNK),
    ],
    "trunk_in_region": [
        ("%s BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 1000 )" % TRUNK,
         "%s BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 8000 8000 )" % TRUNK),
    ],
    "no_switched": [
        ("( PIN VDD_SW ) ( clkbuf_0_u_region_clock_gate.gclk VDD ) ( g_lane\\[2\\].u_lane.slot_free_q$_DFF_P_ VDD )\n"
         "      ( g_lane\\[2\\].u_lane._0002_ VDD )", "( PIN VDD_SW )"),
    ],
    "no_clock": [
        ("( PIN clk ) ", ""),
        ("( PIN hclk ) ", ""),
    ],
    "other_port": [
        ("( PIN hclk ) ", "( PIN rst_n ) "),
    ],
    "unparsed": [
        ("END NETS", "    clknet_2_0__leaf_clk ( clkbuf_1_0__f_clk Y ) ;\nEND NETS"),
    ],
}


def main():
    variant, source, target = sys.argv[1:4]
    text = open(source).read()
    for old, new in VARIANTS[variant]:
        if old not in text:
            print("mutate: %s: '%s' is not in %s" % (variant, old.strip(), source))
            return 1
        text = text.replace(old, new, 1)
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
