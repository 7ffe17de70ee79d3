Placement with inferred clock gates
===================================

This run placed the RTL after the area work on render, the lane front,
assemble, lane egress and the merge, with synthesis turning enables of eight
bits or more into clock gates. It ran at commit 20c2024 with eight threads. The
first attempt stopped in the grid step (ODB-0369), because the floorplan marks
every clock gate as kept and a kept cell refuses a new supply connection. The
grid and domain hooks now lift the flag while they connect supplies.

================================  =========  =========
figure                            run 002    run 004
================================  =========  =========
placed instances                  168,898    114,357
SLVT share                        15.9%      20.3%
setup WNS at SS, ideal clocks     -91.4 ps   -283.2 ps
setup TNS at SS                   -15.79 ns  -38.43 ns
hold WNS at FF                    -4.9 ps    -7.2 ps
================================  =========  =========

The floorplan, clamp structure and SLVT checks passed on this placement. The
instance count fell by a third, but setup got worse. The worst endpoints are
these::

    g_lane[1].u_lane.u_ingress_sram.u_mem/wd_in[127]   -283.22
    g_lane[3].u_lane.u_ingress_sram.u_mem/wd_in[127]   -277.69
    g_lane[1].u_lane.u_render.main_q[35]               -141.41
    g_lane[0].u_lane.u_assemble.check_digits[2]         -95.54

The dispatch bus reaches the ingress SRAMs of the two eastern lanes, lanes 1
and 3, in one cycle across the die, because with four lanes each half holds one
lane pair and the top inserts no bus register. The new render's output
register path and the CheckSum digits follow. The next RTL changes are a bus
register for each half at four lanes and a pipeline stage in render's pair
placement. No timing repair was run at this stage.

The CI run of commit e0f590d, from a fresh clone with four threads, reached the
same figures to the last digit (WNS -283.2 ps, TNS -38,433.9 ps, hold -7.2 ps,
114,357 instances) and passed all 13 of its steps in 34 minutes, the sign-off
bench and mutant checks taking 22 of them.
