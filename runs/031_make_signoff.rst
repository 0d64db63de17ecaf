..
   ----------------------------------------------------------------------------
   031_make_signoff.rst - make signoff of releases 1.0 to 1.3
   ----------------------------------------------------------------------------

=======================================================
Run 031: make signoff of releases 1.0 to 1.3
=======================================================

``make signoff THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit ``2a573ad`` with an empty build folder, from 11:17
UTC, on three sides (1.0 and 1.1.1, 1.2 and 1.2.1, 1.3). The clone lay
beside the lock, so every configuration judged its lock item, which run 028
could not (one check more at each level). Release 1.3 was judged at the
release bars.

The run is not clean. At 12:20 the kernel's out-of-memory killer ended the
1.0 top's sign-off (a sign-off process of 7 GB), while a second mutant draw
and a CI run were started beside the three sides. The 1.0 top's sign-off,
its project checks and its hand-off were then run again on the same build,
beside the remaining steps (SIGNOFF PASS, 29 checks; project checks 10 of
10; hand-off hashes equal to run 021), and the session's landing came
before the 1.2.1 side had ended.

Verdicts
========

========================  ==========================================  =====================================
Level                     Run 031                                     Against run 028
========================  ==========================================  =====================================
``ed_part``               SIGNOFF PASS, 28 checks; routed netlist     as run 028, with the lock
                          EQUIVALENT
``allium_ed``             killed in sign-off; run again on the same   as run 028, with the lock
                          build: SIGNOFF PASS, 29 checks
``allium_ed_mirror``      SIGNOFF PASS, 30 checks; checks 11 of 11    as run 028, with the lock
``ed_part_r12``           SIGNOFF OPEN, 27 checks, on its power goal  as run 028, with the lock
``allium_ed_r12``         SIGNOFF OPEN, 27 checks, on levels and      as run 028, with the lock
                          power; checks 11 of 11
``allium_ed_r121``        SIGNOFF OPEN, 28 checks, on frozen M1 (56   as run 028, with the lock
                          new VIA12) and levels
``ed_part_r13``           SIGNOFF PASS, 29 checks, at the release     first clean run
                          bars; routed netlist EQUIVALENT
``allium_ed_r13``         SIGNOFF PASS, 30 checks, at the release     first clean run
                          bars; checks 14 of 14
========================  ==========================================  =====================================

Hand-off
========

- 1.1.1: timing within -9.9 to +15.6 ps of flat timing, and HANDOFF HASHES
  PASS, 26 files as in run 021.
- 1.2: timing within -8.0 to +15.3 ps, and HANDOFF HASHES PASS, 26 files as
  in run 025.
- 1.0: failed in the run on the missing sign-off report of the killed top.
  After the top's sign-off was run again, its project checks passed 10 of
  10 on the same build, and its hand-off was run again: MANIFEST PASS and HANDOFF HASHES PASS, 26
  files as in run 021.
- 1.3: MANIFEST PASS (224 files). The timing check failed on the group that
  run 030 found (SS ``s_axis_l`` data hold, +24.0 ps), and make stopped
  there, so the abstract's check did not run in the run. On the same build
  afterwards it passed (1,033 pins in order, the abstract's hash equal to
  1.2's), and its fault was caught.

Every DEF and GDS of both 1.3 levels is byte-identical to run 030's.

Faults of release 1.3
=====================

The nine bench and period faults were caught. The fault of the timing
classes failed in the clean build, because no table had been made there to
cut. Commit ``cfe07e3`` makes the release 1.3 make time its own routed pair
first and drops the table's END line, and on the same build it was then
caught.

Not run or not ended
====================

- The 1.2.1 side's checks, hand-off (flat timing, the 18 kept files and the
  hashes of run 028) and faults had not ended when the session landed, so
  run 031 does not show them.
- The frozen M1 item of 1.2.1 (a 'tool:' row) was tried again here and is
  still open: sign-off counts the 56 new VIA12 cuts as M1 changes.
- The second mutant draw of release 1.3 ran beside this run on the build of
  run 030 (25 of 30, 83.3%, under the 85% bar).
