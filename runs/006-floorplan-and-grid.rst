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

The overflow of this run's global route was not kept. A later rerun up to
global route, with three threads, took the run-004 netlist synthesized again at
commit 20c2024 and the flow of commit bb89e12. Its final congestion report
(``5_1_grt.log``) reads 3,343 tracks over capacity on 3,299 gcell edges, all
with free tracks, and the repair in the same stage brought that to 2,569 tracks
on 2,470 edges. That rerun is not this run. Its west strip came to the same
27.2 um, but its placed drop differs, also with the scan stitching left out:

===========  ==============  ===============  =========================
supply       this run        rerun            rerun, chains not stitched
===========  ==============  ===============  =========================
``VDD``      12.2%           10.9%            14.0%
``VDD_SW``   0.46%           0.49%            0.49%
``VSS``      24.2%           20.1%            20.2%
===========  ==============  ===============  =========================

The inputs of this run therefore differed from those two commits in a way that
was not recorded, and the run index gives the rerun's overflow only as such.
