First synthesis and the lane count
==================================

The first synthesis of the complete RTL counted the cells that set ``LANES``.
Synthesis ran on the slow corner's LVT and SLVT libraries with registers kept
by name, from the RTL at the commit that first held every unit.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - clock gates inferred
     - cells
     - registers
     - lane (cells)
     - estimated slack at 680 ps
   * - 4
     - no
     - 158,865
     - 32,483
     - 34,700
     - -61 ps
   * - 4
     - yes
     - 136,542
     - 32,485
     - 30,000
     - -114 ps (clk), -19 ps with clock trees
   * - 8
     - yes
     - 260,959
     - 59,008
     - 30,000
     - -79 ps

A lane came to about 34,700 cells against the plan's 10,500. Render alone was
22,700 (its pipelined converter about 7,750 and a 228-bit delay line beside it
about 4,100), the front 7,500, assemble 4,800 and lane egress 2,300. The
library's flip-flops have an inverted output and no enable, so every held bit
costs a flip-flop, an inverter and a hold multiplexer. Clock gates inferred for
enables of eight bits or more took 22,000 cells off the block.

With eight lanes the block would hold well over the 110,000 cells that one
sign-off run fits on this machine, so ``LANES`` is 4, the lowest value the
requirements accept. The block is still above the planned 82,000 placed
instances. Area work on render and on the lane front, assemble and lane egress
is open, and its result is recorded in a later run.
