..
   ----------------------------------------------------------------------------
   021_make_signoff.rst - release 1.1.1 from a clean checkout
   ----------------------------------------------------------------------------

==================================================
Run 021: make signoff of release 1.1.1
==================================================

Commit ``83fd0d2`` was cloned into an empty folder with an empty build
folder, and ``make signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record`` rebuilt both levels of release 1.0 from RTL to GDS,
signed them off, proved the routed partition against the RTL, ran the
project's checks, made the mirror ECO of release 1.1.1 on the routed top,
signed off the ECO's top with the 1.1.1 bench, ran the project's checks on
it and wrote and checked the hand-off views of release 1.1.1. No file of the
clone was changed during the run. It took 1 hour 42 minutes and ended with
exit status 0. The only file that it changed in the checkout is
``runs/signoff.csv``, whose rows of ``ed_part`` and ``allium_ed`` it wrote
again unchanged.

The partition's final DEF and the top's routed and final DEFs are byte for
byte those of run 018 (and so of run 016), and the ECO's final DEF is that of
run 020 and of the third layout of run 019.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS ed_part: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS allium_ed: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, faults, record
   project-checks: 10 passed, 0 failed
   SIGNOFF PASS allium_ed_mirror: 29 passed; not applicable: lock, antenna,
                rebuilt, faults, record
   mirror-checks: 11 passed, 0 failed
   MANIFEST PASS: release 1.1.1, 221 files in build/handoff_1.1.1, commit
                83fd0d22870d, working tree not clean, 1 paths changed or untracked
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -9.9
                to +15.6 ps of flat timing without CRPR (bound +/-20 ps)
   make signoff rc=0

The release bars were applied to the same build afterwards.

.. code-block:: text

   SIGNOFF PASS ed_part: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS allium_ed_mirror: 30 passed; not applicable: lock, antenna,
                rebuilt, faults

The ECO's goals, from its sign-off:

.. code-block:: text

   PASS  goals        7 of 7 items passed
           cells_added: 644 (at most 838)
           nets_rerouted: 1405 (at most 1625)
           cells_moved, cells_resized, cells_removed: 0 (at most 0)

Release 1.0 from the same build
===============================

``make handoff RELEASE=1.0`` then wrote release 1.0 into ``build/handoff``
(MANIFEST PASS, 221 files). Its 26 layout and view files (GDS, LEF, Liberty
and SPEF at three corners, netlists, SDCs and the partition's and PLL's
views) have the same SHA-256 hashes as release 1.0 written from the build of
run 018. The 195 copied sign-off reports differ, since they hold the build's
paths and the run's dates.

Figures against run 018
=======================

The figures of the ECO's top are given below against release 1.1. Paths
that touch the SRAMs rest on their typical-only views, and power and IR on
the macros' stated power, so those figures are estimates.

==================================  ============  ============
Figure                              Run 018       Run 021
==================================  ============  ============
Setup WNS, func, SS (sign-off)      +35.3 ps      +26.7 ps
Setup WNS, func, SS (flat)          +33.2 ps      +26.7 ps
Hold WNS, func, FF (flat)           +8.9 ps       +8.9 ps
Hold WNS, shift, FF (flat)          +5.7 ps       +5.6 ps
Hold WNS, shift, TT (sign-off)      +2.4 ps       +2.3 ps
Clock skew, flat                    31.0 ps       31.0 ps
Port registers from the mean        21.0 ps       21.0 ps
Power (workload)                    149.6 mW      149.6 mW
Static IR drop, VDD and VSS         1.65%, 1.10%  1.65%, 1.10%
SLVT share, top                     4.4%          5.4%
Top cells synthesized               24,665        24,146
Top cells placed                    37,777        37,618
Wire length                         463.1 mm      450.8 mm
Cells added                         803           644
Nets rerouted                       1,976         1,405
Coverage, lines and branches        100%, 100%    100%, 100%
Mutants, all and control            90%, 100%     90%, 100%
Router violations, DRC              0, 0          0, 0
==================================  ============  ============

The setup slack fell by 8.6 ps, because the code selects and their buffers
sit after the port registers' input logic on the merge's critical path.
The other timing figures are within 0.1 ps of release 1.1, the SLVT share
rose by a point with repair's new cells, and every target holds. The sign-off excerpts are in
``runs/excerpts_1.1.1.rst``.

Not run in this run: the second mutant draw (``--seed 2``), which the bench
work of this release ran on the same bench (25 of 30 and 17 of 20), and the
formal proofs of ``make formal-mutants-eco`` and ``make
formal-mutants-eco-err-row``, which run outside ``make signoff``.
