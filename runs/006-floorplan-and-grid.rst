Floorplan and grid for the supply drop
======================================

Run 004's drop analysis at the bumps read 39% on ``VDD``. The worst cells sat
in the west strip above the mid-line (270 mV), where no supply bump landed, so
their current ran along a single 1.6 um M9 strap from the bumps below. The rest
of the always-on half still read 20 to 90 mV, because the M8 straps came in
groups of three every 50 um and the M7 straps between them carried current over
25 um.

This run placed, routed and streamed the run-004 netlist again with three
changes to the floorplan and the grid:

- The west strip widens until the westernmost supply column's 16 um pads lie
  wholly in it (27.2 um here), so the always-on cells above the mid-line have
  ``VDD`` bumps of their own.
- M8 carries an even pair of 2.0 um straps every 12.5 um (M8 carries no
  signals), and M9 three 2.0 um straps of a net under each bump column.
- M9 columns of each net are laid separately, so the first ``VSS`` column
  inside the region is no longer lost when its supply column falls outside it.

The flow's own drop analysis, at SS and its default activity, fed at the bump
points:

===========  ==============  ===================  ==================
supply       run 004 placed  this run, placed     this run, final
===========  ==============  ===================  ==================
``VDD``      39.3%           12.2%                9.6%
``VDD_SW``   0.57%           0.46%                1.04%
``VSS``      not read        24.2%                20.1%
===========  ==============  ===================  ==================

The limit is 2.4%. ``VSS`` is now worst in both strips, where no ``VSS`` bump
lands, and around the lower lanes' descriptor SRAMs, whose M5 and M6 straps stop
at the macros. Sign-off's own figure, at the typical corner with the workload's
activity, was not read on this layout.

With the macro gaps of run 005, detailed routing ended with no violations. The
trial also showed that the clamp column cannot take a placement blockage or
shorter rows, because the rows' end cells then lie under it.
