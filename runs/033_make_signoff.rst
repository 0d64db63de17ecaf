..
   ----------------------------------------------------------------------------
   033_make_signoff.rst - make signoff of releases 1.0 to 1.3
   ----------------------------------------------------------------------------

=======================================================
Run 033: make signoff of releases 1.0 to 1.3
=======================================================

``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on
a fresh clone of commit ``606b3e4`` beside the lock, with an empty build
folder, from 22:06 UTC, on three sides (1.0 and 1.1.1, 1.2 and 1.2.1,
1.3). Release 1.3 was judged at the release bars.

The run is not clean. At 22:58 the kernel's out-of-memory killer ended the
1.3 top's sign-off, while the three tops were in sign-off together and a
flat timing run by class was started beside them in another build. The
1.3 side was stopped, a swap file of 16 GB was added, and the rest of the
1.3 side, from the top's sign-off on, was run again on the same build with
the steps of ``signoff-lane-r13`` and ``SIGNOFF_THREADS=4``
(``r13-signoff-top`` at the release bars, ``r13-r13-checks``, the hand-off
with its abstract and timing checks, ``r13-r13-faults``). The 1.0 and 1.2
sides ran on without a stop.

Layouts
=======

Every DEF, GDS and synthesized netlist of both 1.3 levels is byte-identical
to run 032's (SHA-256 of ``final.def``, ``final.gds`` and ``synth.v``).

Verdicts
========

========================  ==========================================  ========================================
Level                     Run 033                                     Against earlier runs
========================  ==========================================  ========================================
``ed_part``               SIGNOFF PASS, 28 checks; routed netlist     as run 031
                          EQUIVALENT
``allium_ed``             SIGNOFF PASS, 29 checks; project checks     as run 031, with hold at SS now flat
                          10 of 10
``allium_ed_mirror``      SIGNOFF PASS, 30 checks                     as run 031
``ed_part_r12``           SIGNOFF OPEN, 27 checks, on its power goal  as run 031
                          routed netlist EQUIVALENT
``allium_ed_r12``         SIGNOFF OPEN, 27 checks, on levels and      as run 031
                          power; project checks 11 of 11
``allium_ed_r121``        patch proved EQUIVALENT; sign-off not       -
                          ended at landing
``ed_part_r13``           SIGNOFF PASS, 29 checks, at the release     as run 032, now at the release bars
                          bars; routed netlist EQUIVALENT
``allium_ed_r13``         SIGNOFF PASS, 30 checks, at the release     first run of the relaid top at the
                          bars (run again after the kill);            release bars
                          checks 14 of 14
========================  ==========================================  ========================================

Flat timing
===========

Hold at SS in both modes is new at every level. The figures of the levels
whose checks ended are given below, in ps.

======  ======  =====  ===============  ==================  ==================
Mode    Corner  Check  1.0              1.2                 1.3
======  ======  =====  ===============  ==================  ==================
func    SS      setup  +33.4            +39.7               +7.9
func    SS      hold   +24.3            +22.1               +21.5
func    FF      hold   +8.9             +7.4                +7.4
func    TT      hold   not run          +13.4               +11.9
shift   SS      setup  +720.4           +691.3              +709.6
shift   SS      hold   +6.4             +22.1               +10.9
shift   FF      hold   +5.5             +7.4                +7.4
shift   TT      hold   not run          +13.4               +9.4
======  ======  =====  ===============  ==================  ==================

Every run passed its floor: hold at least 0 at 1.0 and +2 ps at 1.2 and 1.3,
setup at least 0, and 25 ps at 1.2. The flat runs of 1.1.1 and 1.2.1 had not
ended at landing (below).

Hand-off
========

- 1.2: MANIFEST PASS (226 files), HANDOFF TIMING PASS (view within -8.0 to
  +15.3 ps of flat timing without CRPR) and HANDOFF HASHES PASS, 26 files as
  in run 025.
- 1.3: MANIFEST PASS (226 files), GDS PASS, the abstract's check passed
  (``LEF PINS PASS``, 1.2's size and 1,033 pins in order) and the timing
  check passed on every group of 48:

.. code-block:: text

   SS  s_axis_l data     285 hold     lib   -71.0  flat  -115.3  without CRPR   -74.5 ps   lib - flat without CRPR  -3.8 to +15.3, CRPR 40.8 to 48.3 ps  ok
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -7.0 to +15.3 ps of flat timing without CRPR (bound +/-20 ps), and pessimistic by the CRPR credit of flat timing, 7.2 to 48.3 ps

The group that failed in runs 030 and 031 (SS ``s_axis_l`` data hold, +24.0
ps) lies within +15.3 ps on the new top, whose ingress ports carry other
cells.

Not run or not ended
====================

- The 1.1.1 side's project checks (``mirror-checks``) and the hand-offs of
  1.0 and 1.1.1 with their hashes.
- The 1.2.1 top's sign-off, its checks, its hand-off (flat timing, the 18
  kept files and the hashes of run 028) and the 1.2.1 faults.

These had not ended when the run was stopped for the landing, 3 h 40 min
after its start, so run 033 does not show them. Every step that did end passed or gave the
verdict of the earlier runs, and ``make ci`` passed 17 of 17 steps on a
fresh clone of ``606b3e4`` beside the run (38 minutes at ``THREADS=3``).

Faults of release 1.3
=====================

``make r13-r13-faults`` caught every fault: the thirteen bench and period
faults of ``fault-bench-r13`` (``ref_reset_clear`` among them, in both
simulators and both ``rst_ref_n`` tests), the cut table of the timing
classes, the seven of ``check-top-floorplan-faults`` and the moved pin of
the abstract's check.
