..
   ----------------------------------------------------------------------------
   035_make_signoff.rst - make signoff of releases 1.0 to 1.3
   ----------------------------------------------------------------------------

=======================================================
Run 035: make signoff of releases 1.0 to 1.3
=======================================================

``make signoff THREADS=6 SIGNOFF_THREADS=3`` of commit ``1b0e59d`` ran from
08:45 UTC on the build folder of runs 033 and 034, not an empty one. Every
layout stage was current by the content of its inputs: synthesis ran again
on six netlists and wrote them unchanged, so no layout stage ran, and the
GDS files were merged again from the same DEFs. The hand-off hashes below
show the same views as run 034.

The run is not clean. Its new order judged the 1.2 partition beside the
1.2 and 1.2.1 tops, and a top's sign-off reads its partition's report for
the levels check and for the partitions' share of the die's power. Both
tops read the partition's emptied report: their power came out as the
top's own 24.85 mW, against 147.9 mW recorded, and the record check failed
(and the goals check, on a pending row with nothing under it). The two
makes of 1.2 and 1.2.1 were stopped, commit ``e8a00b1`` moved the partition
sign-offs ahead of every top, and ``make signoff-lane-r12`` and
``signoff-lane-r121`` ran again from 10:55 on the same build, after the 1.2
partition's report had been written. The 1.0, 1.1.1 and 1.3 tops started
after their partitions' reports and were not run again. The last step ended
before 14:18.

Verdicts
========

=========================  =============================================  ==============================
Level                      Run 035                                        Against run 034 or 033
=========================  =============================================  ==============================
``ed_part``                SIGNOFF PASS, 29 checks; routed netlist         as run 033
                           EQUIVALENT
``allium_ed_reset``        SIGNOFF PASS, 31 checks; reset-checks 11 of 11  as run 034
``allium_ed_mirror``       SIGNOFF PASS, 31 checks; mirror-checks 11 of 11 as run 034
``ed_part_r12``            SIGNOFF OPEN, 28 checks, on its power goal       as run 033
``allium_ed_r12_reset``    SIGNOFF OPEN, 28 checks, on frozen M1 (tool:),  as run 034
                           levels and power (run again); checks 12 of 12
``allium_ed_r121``         SIGNOFF OPEN, 29 checks, on frozen M1 (tool:)   as run 034
                           and levels (run again); checks 13 of 13
``ed_part_r13``            SIGNOFF PASS, 29 checks, at the release bars    as run 033
``allium_ed_r13``          SIGNOFF PASS, 30 checks, at the release bars;   as run 033
                           r13-checks 14 of 14
=========================  =============================================  ==============================

Figures (sign-off): setup +48.7 / +35.6 / +31.2 ps (1.0 partition, 1.0
top, 1.1.1 top), +41.7 / +41.6 / +37.9 ps (1.2 partition, 1.2 top, 1.2.1
top), +27.8 / +19.8 ps (1.3); hold +9.6 / +1.6 / +1.9, +8.3 / +7.4 / +7.4,
+8.1 / +7.4 ps; power (estimate) 30.83 / 149.52 / 149.63, 30.76 / 147.90 /
147.91, 32.05 / 155.12 mW. Each equals run 034's (1.0 to 1.2.1 tops) or run
033's.

Hand-off
========

- 1.0: HANDOFF HASHES PASS, 26 files as in ``runs/034_handoff_1.0.sha256``.
- 1.1.1: HANDOFF TIMING PASS (-9.6 to +15.6 ps), HANDOFF HASHES PASS, 26
  files as in run 034.
- 1.2: HANDOFF TIMING PASS (-8.0 to +15.3 ps), HANDOFF HASHES PASS, 26 files
  as in run 034.
- 1.2.1: HANDOFF TIMING PASS (-8.0 to +15.3 ps), HANDOFF KEPT PASS (18
  files as in 1.2), HANDOFF HASHES PASS, 26 files as in run 034.
- 1.3: LEF PINS PASS (1.2's size and 1,033 pins in order), HANDOFF TIMING
  PASS (-7.0 to +15.3 ps).

The manifests name commit ``e8a00b1`` with one changed path, a document,
since the reruns and the hand-offs ran after that commit.

Faults
======

Every planted fault was caught: the eight ``rst_ref_n`` bench faults of 1.0
(``make reset-faults``), the 1.2 hand patch left on the old clear and its
eight bench faults (``make r12-reset-faults``), the seven 1.2.1 faults
(``make r12-r121-faults``) and every 1.3 fault (``make r13-r13-faults``).

Frozen M1
=========

``signoff run --only frozen`` on both 1.2 tops, run first, gave the same
findings as run 034 (4 changes on the 1.2 top, 56 on 1.2.1), all VIA12s on
the spares' M1 pins; the rows stay 'tool:'.

Not run
=======

- A ``make signoff`` from an empty build folder with the ECO stages in it.
  A rebuild of the layouts alone in an empty folder was started at 14:18
  and stopped at once, for the landing.
- The order of commit ``e8a00b1`` as a whole: only its 1.2 and 1.2.1 makes
  ran under it.
