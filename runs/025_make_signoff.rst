..
   ----------------------------------------------------------------------------
   025_make_signoff.rst - one clean make signoff of releases 1.0 to 1.2
   ----------------------------------------------------------------------------

======================================================
Run 025: one clean make signoff of releases 1.0 to 1.2
======================================================

Commit ``cb2be03`` was cloned into an empty folder with an empty build
folder, and ``make signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record`` ran from 16:14 to 19:53 UTC without a stop or a
change. It rebuilt release 1.0 from RTL to GDS, signed off both levels, ran
the project's checks, made and signed off the 1.1.1 ECO with its checks,
wrote the hand-off views of 1.0 and 1.1.1 and compared their hashes (by
18:03), then built release 1.2 at both levels, signed it off, ran its
checks, wrote its hand-off views (by 19:12) and signed off both 1.2 levels
again at the release bars. This is the clean run that run 024 was not for
release 1.2.

The run's only failure is the release-bar sign-off of release 1.2, on its
open power goals, so ``make signoff`` ended with exit code 2:

.. code-block:: text

   SIGNOFF PASS ed_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS allium_ed: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   project-checks: 10 passed, 0 failed
   SIGNOFF PASS allium_ed_mirror: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   mirror-checks: 11 passed, 0 failed
   MANIFEST PASS: release 1.0, 221 files in build/handoff, commit cb2be033397f, working tree clean
   HANDOFF HASHES PASS: 26 files as in runs/021_handoff_1.0.sha256
   MANIFEST PASS: release 1.1.1, 221 files in build/handoff_1.1.1, commit cb2be033397f, working tree clean
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -9.9 to +15.6 ps of flat timing
   HANDOFF HASHES PASS: 26 files as in runs/021_handoff_1.1.1.sha256
   SIGNOFF OPEN ed_part_r12 (not signed off): 26 passed; open: goals
   SIGNOFF OPEN allium_ed_r12 (not signed off): 26 passed; open: levels, goals
   project-checks: 11 passed, 0 failed
   MANIFEST PASS: release 1.2, 224 files in build/r12/handoff_1.2, commit cb2be033397f, working tree clean
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -8.0 to +15.3 ps of flat timing
   SIGNOFF FAIL ed_part_r12 (not signed off): 27 passed; failed: goals
   SIGNOFF FAIL allium_ed_r12 (not signed off): 27 passed; failed: levels, goals
   make signoff rc=2

Release bars of release 1.2
===========================

At the release bars (``signoff run --release``) the record check passes,
since every figure equals the record that the same run wrote, and the
pending rows no longer hold an item open. The items that fail are the three
rows of ``signoff/pending``:

.. code-block:: text

   ed_part_r12    goals   power_mw  30.762 (at most 29.5)
   allium_ed_r12  levels  ed_part   .../r12/signoff/ed_part.release/report.json says FAIL
   allium_ed_r12  goals   power_mw  147.9 (at most 142.5)

Every other item of both levels passes at the release bars. The reports are
in ``build/r12/signoff/ed_part.release`` and
``build/r12/signoff/allium_ed.release``.

Results
=======

The final DEFs and GDS of every level are byte for byte those of run 024:
the 1.0 partition and top, and the 1.2 partition and top. The record that
sign-off wrote (``runs/signoff.csv``), the generated tables of release 1.2
(``doc/generated/r12``), its pictures and the excerpts
(``runs/excerpts_1.2.rst``) came out unchanged, so every figure of run 024
stands, now from one clean run. The main figures of release 1.2 are given
below.

====================================  ==============
Figure                                Run 025, 1.2
====================================  ==============
Setup WNS, func, SS (flat)            +39.7 ps
Hold, func, FF / TT (flat)            +7.4 / +13.4 ps
Hold, shift, FF / TT (flat)           +7.4 / +13.4 ps
Hold, sign-off, worst of all          +7.4 ps top, +8.3 ps partition
Power, partition                      30.76 mW
Power, die                            147.9 mW
Die cells, taps, fill, spares aside   128,769
====================================  ==============

Power rests on the macros' stated power, and paths that touch an SRAM on its
typical-only views, so those figures are estimates.

Not run in this run: the mutant check's second draw (``--seed 2``) and the
formal proofs of surviving mutants, which are run by their own targets.
