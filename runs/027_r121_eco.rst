..
   ----------------------------------------------------------------------------
   027_r121_eco.rst - release 1.2.1 interlock ECO and its sign-off
   ----------------------------------------------------------------------------

===================================================
Run 027: release 1.2.1, interlock ECO and sign-off
===================================================

The 1.2.1 interlock was made in its final form (form G of run 026) on a
rebuild of release 1.2 in a new, empty build folder, with ``THREADS=6``.
The sign-off figures below are from that build, on commit ``65d49a7``.

Start
=====

Release 1.2 was rebuilt from commit ``c8fcc31`` (``make r12-views-part
r12-gds-top``). Its final top DEF and netlist and both GDS files have the
recorded hashes (``make r12-r121-check-start``):

.. code-block:: text

   da27366965f2...  final.def      as eco/interlock/start.sha256
   228f02a7118...   final.v        as eco/interlock/start.sha256
   201303fd34b4...  allium_ed.gds  as runs/025_handoff_1.2.sha256
   0cd6a3ec1a4e...  ed_part.gds    as runs/025_handoff_1.2.sha256

The build of run 025 was no longer at hand, so its DEF and GDS could not be
compared file by file, and the comparison rests on the committed hashes.
Both 1.2 levels were signed off again on this build: ``ed_part_r12`` and
``allium_ed_r12`` are SIGNOFF OPEN with 28 checks passed and their power
goals open (30.76 and 147.9 mW), and the top's record check passes 18 of 18
items against run 025's row. The project's checks of 1.2 were run again for
the excerpts (``make r12-project-checks``, 11 passed, 0 failed).

ECO
===

The hand patch proved equivalent to the synthesis of the patched RTL in
20 s, and the patch with ``_35080_/A2`` left on its old net did not. The ECO
stage took about one minute:

.. code-block:: text

   ECO start: the 1.2 top and partition are the released ones
   31 gates assigned: build/r12/allium_ed_r121/reports/assignment.txt
   spliced 58 nets: 42 routed whole, 16 kept their wiring and gained a branch
   routing violations 2, antenna violations 0
   DRC COMPARE PASS: 2 findings in the ECO, 2 at the start, 0 new

Sign-off
========

The first sign-off of the ECO's top ran while the partition's sign-off
was still running on the same build, so its levels check found no report
("no run of its own has judged this GDS"), its record check found no row,
and its power check counted the top's own cells alone (24.86 mW). It was
otherwise the run below, and is not kept. After the partition's sign-off,
``make r12-signoff-r121 SIGNOFF_FLAGS=--record`` at 8 threads took 41
minutes and gave:

.. code-block:: text

   FAIL  frozen       9 of 10 items passed
           fail layer/M1: 56 changes: _01638_ (VIA12 new at 155.331 294.255), ...
   OPEN  levels       0 of 1 items passed
           fail ed_part: build/r12/signoff/ed_part/report.json says OPEN
   PASS  goals        11 of 11 items passed
   SIGNOFF OPEN allium_ed_r121 (not signed off): 28 passed; open: frozen, levels;
     not applicable: antenna, rebuilt, faults, record

The figures against release 1.2 on the same build are given below.

====================================  ==============  ==============
Figure                                allium_ed_r12   allium_ed_r121
====================================  ==============  ==============
cells added, removed, moved, resized  -               0, 0, 0, 0
nets rerouted                         -               58
setup, func, SS                       +41.6 ps        +37.9 ps
hold, worst of every mode and corner  +7.4 ps         +7.4 ps
port registers from the mean          21.3 ps         21.3 ps
power, workload                       147.90 mW       147.91 mW
synthesized cells (RTL check)         23,892          24,160
bench_pixels_per_cycle                15.42           15.42
====================================  ==============  ==============

The worst setup path runs from ``g_eye[1].u_cfg.snap_tag[0]`` through the
compare in group 023, the NAND in group 027 and the AO22 on ``_35080_/A1``
to ``g_eye[1].u_ingress.main_data_q[212]``. Through the five patched pins
(``make r12-r121-slack``) setup at SS is at least +37.9 ps and hold at FF at
least +113.2 ps, and the tag registers' own worst setup paths keep
+70.9 ps and +54.8 ps. The record was written to ``runs/signoff.csv``.

Masks and checks
================

The layer-by-layer XOR of the 1.2 and 1.2.1 top GDS took 9 minutes:

.. code-block:: text

   M1         19/0        6365860    6365891     0.000000  same
   M2         20/0        1770053    1770231     1.530666  differs
   V1         21/0        8849040    8849071     0.070956  differs
   masks that differ: M2 V1 V2 M3 V3 M4 V4 M5
   MASKS PASS: M1 M6 V6 M7 unchanged

The M1 layer holds 31 more shapes, as many as the spares' outputs that the
new VIA12 cuts reach, but their XOR area is 0, so the merged M1 is equal. The
check failed, as it must, with a 1 um square of M1 drawn into the 1.2.1
layout (``make r12-fault-masks-r121``).

The project's checks of 1.2.1 (``make r12-r121-checks``) passed 13 of 13 in
35 minutes at 6 threads:

.. code-block:: text

   HALO PASS: 0 faults
   MASKS PASS: M1 M6 V6 M7 unchanged
   CHANNEL PASS: 2 pairs, at most 12 um
   VT PASS: SLVT 8.4%, at most 32%, 2066 cells, at most 2189
   VT PASS: SLVT 1.9%, at most 32%, 626 cells, at most 2015
   DIE CELLS PASS
   IR SUM PASS
   CLOCK TREE PASS
   FLAT func SS setup        WNS      37.9 ps  TNS         0.0 ps  (propagated clocks)
   FLAT func FF hold         WNS       7.4 ps  TNS         0.0 ps  (propagated clocks)
   FLAT func TT hold         WNS      13.4 ps  TNS         0.0 ps  (propagated clocks)
   SCAN PASS: 20 chains, 3580 shifts
   check_xprop: PASS, no control output unknown after reset
   run_bench: PASS
   r121-checks: 13 passed, 0 failed

Each check that the release adds failed on its planted fault: the hand
patch with ``_35080_/A2`` left on its old net (NOT-EQUIVALENT), the mask
comparison with a square of M1 drawn in, the bench on a scheduler without
the interlock term (the tag-interleave check, in both simulators) and on a
slot-8 credit count reloaded every cycle (the credit checker, in both
simulators), and the kept hand-off files with a line added to the abstract.

Hand-off
========

The first hand-off of 1.2.1 failed its kept-file check on ``allium_ed.lef``.
Its PIN blocks were those of 1.2, but in another order: the ECO's database
was read from a DEF, whose pins are sorted by name, so the power pins came
first, while the 1.2 database lists the signal pins first. The ECO stage now
reads its database from the DEF with the pins put in the 1.2 database's
order (``flow/r121/pin_order.tcl``, ``scripts/def_pin_order.py``). The DEF
and GDS came out byte for byte as before, so the sign-off above stands.

.. code-block:: text

   MANIFEST PASS: release 1.2.1, 224 files in build/r12/handoff_1.2.1
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -8.0 to
     +15.3 ps of flat timing without CRPR (bound +/-20 ps)
   HANDOFF KEPT PASS: 18 files as in release 1.2, allium_ed.lef among them

The top's GDS, netlist and timing views and parasitics differ from 1.2's, as
they must. The hand-off of release 1.2 from the same build passed ``make
check-handoff-hashes RELEASE=1.2``, 26 files as in
``runs/025_handoff_1.2.sha256``.

Mutants
=======

The mutant counts of the 1.2.1 bench are those of sign-off's mutants check
and of a second draw (``--seed 2``), run on the patched sources in a build of
their own.

=========  ===================  ==============  ==========================
Draw       Mutants              Controls        Bar
=========  ===================  ==============  ==========================
default    27 of 30; 18, 26,    20 of 20        pass
           27 alive
seed 2     25 of 30; 0, 4, 17,  17 of 20; 92,   83.3% against 85%, fail
           25, 27 alive         102, 104 alive
=========  ===================  ==============  ==========================

Mutant 0 of the second draw reloads the credit count of the left eye's
partition 1, slot 8 in every cycle. No port shows it, since the slot still
has a free position when its early beat comes, and a reset leaves the count
at 4 in the design and the mutant alike. The new credit checker stops
``smallest`` on it, but sign-off builds its bench without the checkers. The
other survivors are those of release 1.2.

Not run
=======

One clean ``make signoff`` with release 1.2.1 in it has not run, so the
release is not yet recorded from one run. The proofs of surviving mutants
(``make formal-mutants-eco*``) were not run again.

Release bars
============

``make r12-signoff-r121 SIGNOFF_FLAGS=--release`` on the same build, into a
folder of its own, took 42 minutes. The record check passes there, since
every figure equals the row that the sign-off above wrote, and the items
that fail are the two rows of ``signoff/pending``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL allium_ed_r121 (not signed off): 29 passed; failed: frozen, levels

A fresh clone of ``fa53123`` rebuilt release 1.2 and the ECO into an empty
build folder (``make r12-views-part``, ``r12-gds-top``,
``r12-r121-equiv-patch``, ``r12-r121-eco``, ``r12-r121-gds``) in 5 minutes:
the 1.2 top's DEF and GDS, the partition's GDS and the 1.2.1 top's DEF,
GDS and netlist are byte for byte those above.

CI (``.ci/run``) passed 22 of 22 steps on a fresh clone of ``a208222``, with
an empty HOME, in 24 minutes at 4 threads a step.
