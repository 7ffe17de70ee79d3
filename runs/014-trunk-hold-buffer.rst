Run 014: the hold buffer on the trunk of m_axis_tready
======================================================

The fourth attempt at the setup misses at ``m_axis_tready``
(``egress-setup.rst``), and the one that took them nearly to zero. It changes
the ECO stage (``flow/eco.tcl``) and nothing before it, so the placement, the
tree and the routing up to the ECO stage are those of run 012.

Cause
-----

Sign-off's tables of run 012 showed that the worst ``m_axis_tready`` path,
into ``m_axis_tdata[38]``, had 36.6 ps of hold slack at FF, while the paths
that bound the port's hold were others (``m_axis_tdata[112]`` and ``[113]``,
9.3 and 9.6 ps). Yet the path carried a delay buffer, ``hold33777``
(``BUFx6f``, 17.9 ps at SS), between the pin and the input buffer: a hold
repair had padded the port's trunk, ahead of all 300 loads, for the sake of a
few of them. Every setup path from the port paid for it.

Change
------

After the port-clock passes, the ECO stage looks at each data input port's
trunk: a buffer named by hold repair that is the net's only load, while the
paths through it miss setup, comes out (``remove_buffers`` with its name),
and the nets on both sides are routed again. Then each endpoint fed from that
port that now lacks hold against the ECO margin (3 ps) gets the smallest
delay cell that covers the shortfall at its own pin (``insert_buffer
-load_pins``): ``BUFx2`` for up to 6 ps, ``HB1xp67`` above. On this layout
the stage took out ``hold33777`` alone and padded 17 loads (4 with
``HB1xp67``, 13 with ``BUFx2``), whose setup slack had room for it. The
repair round that follows found no hold to mend on the port's branches.

Results
-------

===============================================  ==========  ==========
figure                                           run 012     run 014
===============================================  ==========  ==========
flow setup WNS after the ECO stage (ps)          -16.2       -16.3
flow setup TNS (ns)                              -0.70       -0.18
flow hold WNS (ps)                               +6.3        +4.6
flow's worst ``m_axis_tready`` path (ps)         -11.5       +1.5
global-route overflow (tracks on edges)          460 on 440  460 on 440
router DRC                                       0           0
instances without fill, taps and macros          151,972     152,305
delay cells, counted in the DEF                   23,435      23,768
sign-off setup, ``func`` at SS (ps)              -15.0       -4.2
endpoints that miss, ``func`` at SS              155         8
sign-off setup, ``upper_off`` at SS (ps)         -13.1       -3.2
endpoints that miss, ``upper_off`` at SS         140         4
worst ``m_axis_tready`` path at sign-off (ps)    -15.0       -0.7
===============================================  ==========  ==========

Delay cells are the ``HB`` cells and the cells named ``hold*`` or
``trunk_hold*`` in the routed DEF; by that count run 012 has 23,435, where its
own record gives 23,422. The flow's WNS stays at the scan outputs behind the clamps, which the flow
times with ``scan_en`` free and sign-off's modes do not fail. The run 014
sign-off figures first came from ``signoff run signoff/otx.toml --only slack``
on the layout that ``make flow FROM=5_4_eco`` rebuilt from run 012's routed
database at four threads. ``make route`` in a clean clone of commit 02fb874
then built a DEF byte for byte equal to it, and the whole sign-off run below
gave the same figures.

Whole sign-off run
------------------

``make signoff RECORD=1`` in a clean clone of commit 02fb874, with an empty
build folder, in one invocation: the model's tests, the layout, ``signoff run
signoff/otx.toml -j 4 --record`` (6,620 s), the equivalence check and the own
checks (all pass but ``final_setup``, which is listed). Summary lines::

    OPEN  slack        52 of 54 items passed, 2223 s
            fail setup/func/SS: -0.004213 ns (at least 0), scan_in[12] to g_lane[0].u_lane.u_render.text_q[3][196]$_DFFE_PP_/SI; 8 of 61029 endpoints miss, by 0.01286 ns in all
            fail setup/upper_off/SS: -0.003187 ns (at least 0), g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN to g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[2]; 4 of 36058 endpoints miss, ...
    PASS  ir           3 of 3 items passed, 3038 s
    PASS  gatesim      24 of 24 items passed, 3730 s
    PASS  drc          3 of 3 items passed, 5251 s
    PASS  mutants      2 of 2 items passed, 5946 s
    PASS  clocks       24 of 24 items passed, 6619 s
    SIGNOFF OPEN otx (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop is 1.86% on ``VDD``, 1.06% on ``VDD_SW`` and 1.71% on ``VSS``,
as on run 012; hold +5.6 ps at worst; power 150.7 mW (``runs/signoff.csv``).

What remains
------------

=====================================================  ==========  ==========  ==========
endpoint (from)                                        func SS     upper_off   run 012,
                                                                   SS          func SS
=====================================================  ==========  ==========  ==========
``g_lane[0]`` render ``text_q[3][196]`` scan input     -4.2        -2.5        -4.5
(``scan_in[12]``)
``g_lane[0]`` ingress SRAM ``addr_in[2]``              -3.2        -3.2        -3.1
(flatten ``s1_word[13]``)
dispatch ``skid_count[3]`` (``s_axis_tkeep[10]``)      -2.4        -0.7        -2.5
``g_lane[1]`` assemble ``check_sum[7]``                -1.1        -1.1        -1.1
``m_axis_tdata[38]``, ``[113]``, ``[36]``              -0.7        meets       -15.0
(``m_axis_tready``)
``g_lane[2]`` assemble ``check_sum[7]``                -0.3        meets       -0.3
=====================================================  ==========  ==========  ==========

These misses were all in run 012 already, behind the ``m_axis_tready`` paths,
which were the only ones the reports named. They are a scan input's path into
a scan pin that ``func`` holds idle but the library times, an SRAM input with
the doubled derate of its typical-only view, an ingress port budget and a
long internal sum, each within a few ps. A second trial gave the ECO stage's
repair a setup margin of 5 ps (the flow reads these paths 3 to 4 ps better
than sign-off); sign-off's slack check then read -4.5 ps in ``func`` and
-3.5 ps in ``upper_off`` on the same endpoints, so the margin stayed at 0.
