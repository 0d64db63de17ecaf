..
   ----------------------------------------------------------------------------
   028_make_signoff.rst - one clean make signoff of releases 1.0 to 1.2.1
   ----------------------------------------------------------------------------

========================================================
Run 028: one clean make signoff of releases 1.0 to 1.2.1
========================================================

Commit ``93d061e`` was cloned into an empty folder with an empty build
folder, and ``make signoff THREADS=6 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` ran from 03:29 to 07:09 UTC (220 minutes) without a stop
or a change. It is the first clean run with release 1.2.1 in it.

``make signoff`` now runs two makes side by side, each with its own log in
``build/logs/signoff/``. Releases 1.0 and 1.1.1 build in the build folder
and releases 1.2 and 1.2.1 in its ``r12/``, so the two sides share no file:

- side ``r10``: both levels of 1.0 from RTL to GDS and their sign-off, the
  project's checks, the 1.1.1 ECO with its sign-off and checks, and the
  hand-off views of 1.0 and 1.1.1 with their hashes against run 021; it then
  waits for the 1.2 top's sign-off and runs the release bars of the 1.2
  partition and then the 1.2 top, beside the 1.2 project checks and the 1.2
  hand-off with its hashes against run 025;
- side ``r12``: both levels of 1.2 from RTL to GDS and their sign-off, then
  the 1.2.1 ECO: its hand patch proved, its layout, sign-off, checks,
  hand-off views and planted faults, and, once the 1.2 partition has been
  judged at the release bars, the 1.2.1 top at the release bars.

The first version of this split ran the two 1.2 release bars at once. It was
stopped after five minutes, before any sign-off had ended, since the top's
levels and power checks read the partition's run at the bars and would have
found no report; the bars now run one after the other (commit ``93d061e``).

The synthesis and layout stages took about five minutes on both sides: the
tools' own result cache on this machine held every stage, and every final
DEF, GDS and netlist came out as below. The rest of the time is sign-off
(about 25 minutes a partition and 40 to 55 minutes a top at 8 threads, two
or three at once) and the project's checks.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS ed_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS allium_ed: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   project-checks: 10 passed, 0 failed
   SIGNOFF PASS allium_ed_mirror: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   mirror-checks: 11 passed, 0 failed
   MANIFEST PASS: release 1.0, 221 files in build/handoff, commit 93d061e3b1c9, working tree clean
   HANDOFF HASHES PASS: 26 files as in runs/021_handoff_1.0.sha256
   MANIFEST PASS: release 1.1.1, 221 files in build/handoff_1.1.1, commit 93d061e3b1c9, working tree clean
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -9.9 to +15.6 ps of flat timing
   HANDOFF HASHES PASS: 26 files as in runs/021_handoff_1.1.1.sha256
   SIGNOFF OPEN ed_part_r12 (not signed off): 26 passed; open: goals
   SIGNOFF OPEN allium_ed_r12 (not signed off): 26 passed; open: levels, goals
   project-checks: 11 passed, 0 failed
   MANIFEST PASS: release 1.2, 224 files in build/r12/handoff_1.2, commit 93d061e3b1c9, working tree clean
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -8.0 to +15.3 ps of flat timing
   HANDOFF HASHES PASS: 26 files as in runs/025_handoff_1.2.sha256
   SIGNOFF OPEN allium_ed_r121 (not signed off): 27 passed; open: frozen, levels
   r121-checks: 13 passed, 0 failed
   MANIFEST PASS: release 1.2.1, 224 files in build/r12/handoff_1.2.1, commit 93d061e3b1c9, working tree clean
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -8.0 to +15.3 ps of flat timing
   HANDOFF KEPT PASS: 18 files as in release 1.2, allium_ed.lef among them
   SIGNOFF FAIL ed_part_r12 (not signed off): 27 passed; failed: goals
   SIGNOFF FAIL allium_ed_r12 (not signed off): 27 passed; failed: levels, goals
   SIGNOFF FAIL allium_ed_r121 (not signed off): 28 passed; failed: frozen, levels
   signoff: side r10 exit 2
   signoff: side r12 exit 2

Sign-off ends with an error on a FAIL verdict and not on an OPEN one, so
each side's only failures are the release bars: the 1.2 partition and top
on side ``r10`` and the 1.2.1 top on side ``r12``, on the rows of
``signoff/pending`` alone, and ``make signoff`` ended with exit code 2. At
the bars the record check passed on all three levels (16 of 16 items on the
partition, 18 of 18 on each top), since every figure equals the row that
the same run wrote.

The lock check is not applicable in a clone outside the project's working
folder, where sign-off finds no lock to compare ("there is no lock, so
nothing was compared"), as in run 025; this is why the 1.2.1 top counts 27
passed items here against 28 in run 027, where the lock was compared and
passed. Every other item has run 027's verdict.

The 1.2.1 top's open items are the two rows of ``signoff/pending``:

.. code-block:: text

   OPEN  frozen       9 of 10 items passed
           fail layer/M1: 56 changes: _01638_ (VIA12 new at 155.331 294.255), ...
   OPEN  levels       0 of 1 items passed
           fail ed_part: .../build/r12/signoff/ed_part/report.json says OPEN
   PASS  goals        11 of 11 items passed

The 1.2.1 checks (``r12-r121-checks``) gave the figures of run 027:

.. code-block:: text

   HALO PASS: 0 faults
   MASKS PASS: M1 M6 V6 M7 unchanged
   VT PASS: SLVT 8.4%, at most 32%, 2066 cells, at most 2189
   VT PASS: SLVT 1.9%, at most 32%, 626 cells, at most 2015
   FLAT func SS setup        WNS      37.9 ps  TNS         0.0 ps  (propagated clocks)
   FLAT func FF hold         WNS       7.4 ps  TNS         0.0 ps  (propagated clocks)
   FLAT func TT hold         WNS      13.4 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift SS setup       WNS     691.3 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift FF hold        WNS       7.4 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift TT hold        WNS      13.4 ps  TNS         0.0 ps  (propagated clocks)
   SCAN PASS: 20 chains, 3580 shifts
   check_xprop: PASS, no control output unknown after reset
   run_bench: PASS
   r121-checks: 13 passed, 0 failed

and each check that 1.2.1 adds failed on its planted fault
(``r12-r121-faults``):

.. code-block:: text

   one_side_patch: caught, 'NOT-EQUIVALENT'
   masks_m1: caught, 'MASKS FAIL: .*M1'
   no_interlock_verilator: caught, 'ERROR .*interleave on m_axis with tag'
   no_interlock_fourstate: caught, 'ERROR .*interleave on m_axis with tag'
   credit_reload_verilator: caught, 'input_credits: partition 1.* slot 8: a segment sent without a credit'
   credit_reload_fourstate: caught, 'input_credits: partition 1.* slot 8: a segment sent without a credit'
   kept_lef: caught, 'differs: allium_ed.lef'

Results
=======

The hand-off views of releases 1.0 and 1.1.1 keep the SHA-256 of run 021,
and those of release 1.2 keep the hashes committed from run 025, file for
file, both GDS files among them. The final DEF and GDS of both 1.2 levels,
and the 1.2.1 top's DEF, GDS and netlist, are byte for byte those of run
027's build. Sign-off's record (``runs/signoff.csv``) came out unchanged,
so every figure of runs 025 and 027 stands, now from one clean run. The
main figures of release 1.2.1 are given below.

====================================  ==============
Figure                                Run 028, 1.2.1
====================================  ==============
cells added, removed, moved, resized  none
nets rerouted                         58
setup WNS, func, SS (flat)            +37.9 ps
hold, every mode and corner (flat)    +7.4 ps
port registers from the mean          21.3 ps
power, workload                       147.91 mW
bench_pixels_per_cycle                15.42
masks changed                         V1 M2 V2 M3 V3 M4 V4 M5
====================================  ==============

Power rests on the macros' stated power, and paths that touch an SRAM on
their typical-only views, so those figures are estimates.

Not run in this run: the mutant check's second draw (``--seed 2``) and the
formal proofs of surviving mutants, which are run by their own targets.

CI (``.ci/run``) passed 22 of 22 steps on a fresh clone of ``40a4db6``, with
an empty HOME, in 26 minutes at 4 threads a step.
