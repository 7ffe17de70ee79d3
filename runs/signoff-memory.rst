Memory of the whole sign-off run
================================

``make signoff`` checks, before its first step, that free memory and swap come
to ``SIGNOFF_MEMORY_GB`` and that the build folder's file system has
``SIGNOFF_DISK_GB`` free (``scripts/check_resources.py``). This record gives
the run that the figures of the two-job sign-off run come from.

The run
-------

``make signoff RECORD=1`` on commit 14ff3d4, which runs sign-off at
``SIGNOFF_JOBS`` = 2, in a checkout with an empty build folder, on a machine of
15 cores and 48 GB of memory (46.8 GiB available at the start) with a swap file
of 24 GiB. ``scripts/memory_sample.sh`` sampled the memory in use (MemTotal less
MemAvailable), the swap in use and the six largest processes every 5 s from the
first step to the last, 3,428 samples; ``scripts/memory_peak.sh`` read the
peak. The machine ran nothing else.

- The layout step built run 023 again: the sign-off run wrote the same figures
  into ``runs/signoff.csv`` as run 023's whole run, row for row.
- The sign-off run ended in ``SIGNOFF PASS otx: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record`` after 15,460 s (4 h 18 min).
  Its last checks to end were gatesim (12,480 s), clocks (13,839 s), drc
  (15,051 s, 120 windows) and mutants (15,460 s). Release 1.0's sign-off run
  at four jobs took 6,620 s (``runs/014-trunk-hold-buffer.rst``).
- All 42 steps of the invocation passed (``steps: 42 passed, 0 failed``): the
  layout, the sign-off run, the equivalence check and every own check. The
  layout had been built by ``make route`` in the same build folder just before
  (12 minutes), so the invocation's route step found it up to date (68 s). The
  invocation took 4 h 47 min, 5 h with the layout.
- Memory in use peaked at 37.9 GiB, 30 minutes into the sign-off run, while
  the equivalence and RTL checks built their models: two Yosys processes of
  17.1 and 12.2 GiB beside sign-off's main process of 8.0 GiB. The main
  process grew later to 23.2 GiB; with it, memory in use reached 34.7 GiB at
  most (main process 21.7 GiB and two timing runs of 9.0 and 3.4 GiB).
- No sample found swap in use: the run took no swap.
- The equivalence check and the own checks after the sign-off run (27 minutes)
  held at most 5.0 GiB.
- The build folder held 11 GB at the end.

Figures
-------

=====================  =========  ================================================
``SIGNOFF_JOBS``       memory     reason
=====================  =========  ================================================
1 or 2 (2 unless set)  44 GiB     the peak of 37.9 GiB with a sixth more, since
                                  samples 5 s apart can miss a short rise
3 or more              60 GiB     at four jobs the memory peaked above 48 GB and
                                  needed swap (``runs/012-clock-tree-and-grid.rst``,
                                  an earlier start without swap stopped by the
                                  out-of-memory killer after 20 minutes)
=====================  =========  ================================================

A 48 GB machine without swap (46.9 GiB available) passes the check at two jobs
and fails it at more; the check's bad case
(``tests/cases/resources_bad/expect_fail.sh``) holds both. The disk figure
stays at 40 GiB.

Not measured
------------

Sign-off at one or three jobs, and at four jobs on this layout; a run on a
machine without a swap file (the swap file was there and unused).
