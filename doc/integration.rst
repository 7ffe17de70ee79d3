Integration notes
=================

Subotica-OTX is delivered as one hard block for the gateway chip. It needs two
clocks, two resets, two supplies from the chip's bumps and a power controller
that switches ``VDD_SW``. This section lists what the chip must provide and
what it receives.

Clocks and resets
-----------------

===========  =========  ==========================================================
signal       frequency  requirement
===========  =========  ==========================================================
``clk``      1.47 GHz   core clock, 0.680 ns, no relation to ``hclk``
``hclk``     800 MHz    fabric clock, 1.250 ns, the AHB-Lite fabric's clock
``rst_n``               asserted asynchronously for at least 16 ``clk`` cycles
``hresetn``             asserted for at least 8 ``hclk`` cycles and deasserted
                        synchronously to ``hclk``, timed like the other AHB inputs
===========  =========  ==========================================================

``rst_n`` must be asserted together with a reset of the ingress and egress
stream neighbours. Both must discard a partial message and restart at a message
boundary, because the block cannot tell the rest of a cut message from a new
one. A core reset turns the upper lanes off, and software powers them up again.
A fabric reset alone leaves the power state, the lanes and the traffic as they
were.

Power
-----

``VDD`` and ``VDD_SW`` are both 0.7 V, each fed from its own bumps on a 50 um
pitch over its area, and ``VSS`` is shared. The chip's power controller switches
``VDD_SW`` outside the block on ``pwr_sw_req`` and reports the rail in range on
``pwr_sw_good``. The controller must keep these rules:

- ``pwr_sw_good`` rises only after ``VDD_SW`` is within range and falls at
  least 8 ``clk`` cycles (11 ns) before ``VDD_SW`` leaves its range, since the
  block needs that long to set its clamps and reset the region;
- the controller acts on the level of ``pwr_sw_req`` at its pin, raises
  ``pwr_sw_good`` only while that level is high and keeps it low while it is
  low;
- ``pwr_sw_good`` falls after ``pwr_sw_req`` falls, once the rail is off or
  going off. The block does not raise ``pwr_sw_req`` again until it has seen
  ``pwr_sw_good`` low.

The power-up and power-down sequences are given in the specification's Power
sequence section. Software writes the descriptors of the upper lanes again
after every power-up and after every memory test, before it enables them.

Edges and pins
--------------

=========  ===============================================================
edge       pins
=========  ===============================================================
west       ``s_axis_*``
east       ``m_axis_*``, within about 60 um of the edge's middle
south      ``clk``, ``rst_n``, ``hclk``, ``hresetn``, AHB-Lite, ``pwr_*``,
           ``scan_*``
=========  ===============================================================

The pin order of each edge is written by the flow with the LEF view. Every
input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output as loaded
with 10 fF. The east edge gives the block 35% of the period, because the
exchange-link arbiter resolves ``m_axis_tready`` late and samples data early.

Test
----

``scan_mode`` high opens the region's clock gate and must be held for the whole
of a scan test. Scan chains stay within one clock and one supply, and the
switched chains leave the region through clamps, so the upper lanes must be
powered for a scan test of the whole block. Memory BIST is started and read
through the control port.
