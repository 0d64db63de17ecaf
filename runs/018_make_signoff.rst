..
   ----------------------------------------------------------------------------
   018_make_signoff.rst - release 1.0 and the mirror ECO from a clean checkout
   ----------------------------------------------------------------------------

==========================================================
Run 018: make signoff of release 1.0 and the mirror ECO
==========================================================

Commit ``bd659f0`` was cloned into an empty folder with an empty build
folder, and ``make signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record`` rebuilt both levels of release 1.0 from RTL to GDS,
signed them off, proved the routed partition against the RTL, ran the
project's checks, made the mirror ECO on the routed top, signed off the
ECO's top, ran the project's checks on it and wrote and checked the hand-off
views of release 1.1. While the top of 1.0 was being signed off, the clone
was fast-forwarded to commit ``17770b2``, which adds only the row of
``signoff/pending`` and documents; no input of a stage changed. The hand-off
manifest names that commit and a working tree that is not clean, because
the run had written its figures into ``runs/signoff.csv``. It took 1 hour 51 minutes and ended with exit status 0, since an open item
leaves sign-off's exit status at 0. The figures of every level were
recorded in ``runs/signoff.csv``.

The partition's final DEF and the top's routed DEF are byte for byte those
of run 016, and the ECO's final DEF that of the fourth layout of run 017, so
the layouts repeat exactly.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS ed_part: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS allium_ed: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, faults, record
   project-checks: 10 passed, 0 failed
   SIGNOFF OPEN allium_ed_mirror (not signed off): 28 passed; open: goals;
                not applicable: lock, antenna, rebuilt, faults, record
   mirror-checks: 11 passed, 0 failed
   MANIFEST PASS: release 1.1, 221 files in build/handoff_1.1
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -9.4
                to +15.6 ps of flat timing without CRPR (bound +/-20 ps)

The one open item is the ECO's own goal on the nets rerouted, 1,976 against
1,625, which ``signoff/pending`` lists with its cause (run 017). Every other
check of the ECO's top passed, among them frozen (no start cell moved,
resized or removed), equiv and rtl against the patched RTL, gatesim of the
eighteen-run bench's twelve main runs on both netlists, DRC and LVS. The
lock check has nothing to judge in a clone without a lock beside it.

The release bars were then applied on the same build, each run with its own
output folder:

.. code-block:: text

   SIGNOFF PASS ed_part: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF FAIL allium_ed_mirror (not signed off): 29 passed; failed: goals;
                not applicable: lock, antenna, rebuilt, faults
           fail nets_rerouted: 1976 (at most 1625)

A release allows nothing open, so the goal that ``signoff/pending`` lists
fails there, and release 1.1 is not signed off. The record check passed at
both levels against the figures that run 018 recorded.

Figures
=======

The figures of the ECO's top against release 1.0's top are given below.
Paths that touch the SRAMs rest on their typical-only views, and power and
IR on the macros' stated power, so those figures are estimates.

==================================  =============  =============
Figure                              allium_ed      allium_ed_mirror
==================================  =============  =============
Setup WNS, func, SS (sign-off)      +35.6 ps       +35.3 ps
Setup WNS, func, SS (flat)          +33.4 ps       +33.2 ps
Hold WNS, func, FF (flat)           +8.9 ps        +8.9 ps
Hold WNS, shift, FF (flat)          +5.5 ps        +5.7 ps
Hold WNS, shift, TT (sign-off)      +2.0 ps        +2.4 ps
Flat insertion, skew                373.6, 31.0    373.6, 31.0 ps
Port registers from the mean        21.5 ps        21.0 ps
SLVT share of the top               4.2%           4.4%
Power (workload)                    149.5 mW       149.6 mW
Static IR drop, VDD and VSS         1.65%, 1.10%   1.65%, 1.10%
Summed IR drop, VDD and VSS         2.19%, 1.77%   2.19%, 1.77%
Placed cells, taps and fill aside   36,974         37,777
Registers                           7,125          7,131
Coverage, lines and branches        100%, 100%     100%, 100%
Mutants, all and control            86.7%, 100%    90.0%, 100%
Router violations, DRC              0, 0           0, 0
==================================  =============  =============

The ECO's frozen check gives 803 cells added and 1,976 nets rerouted, with
none moved, resized or removed. The mutants and coverage of the ECO count
only the design file's twelve runs, as at a release (90.0% and 100% by the
design's own bench alone). The six flops of the ECO lie on chain 18, which
grew from 1,777 to 1,783 flops, and the scan check shifted all 20 chains.
