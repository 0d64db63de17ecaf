..
   ----------------------------------------------------------------------------
   024_make_signoff.rst - releases 1.0, 1.1.1 and 1.2 from a clean checkout
   ----------------------------------------------------------------------------

================================================
Run 024: make signoff of releases 1.0 to 1.2
================================================

Commit ``f4337ca`` was cloned into an empty folder with an empty build
folder, and ``make signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record`` started at 12:19 UTC. It rebuilt release 1.0 from
RTL to GDS, signed off both levels, proved the routed partition against the
RTL, ran the project's checks, made and signed off the 1.1.1 ECO with its
checks, and wrote the hand-off views of 1.0 and 1.1.1, by 14:08. Release 1.2
then stopped at its first sign-off, which refused ``--record`` with
``--release``:

.. code-block:: text

   signoff run signoff/ed_part_r12.toml -D build=build/r12 -j 12 --out build/r12/signoff/ed_part --record --release
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit ``282823e`` changed only the recipe of ``make signoff``: release 1.2
is signed off with ``--record``, its views are written before its sign-off,
and the release bars follow in a run of their own. No script or setting of
any layout changed. The clone was brought to that commit and the recipe's
release 1.2 steps were run on the same build from 14:09, so release 1.2 did
not come from one clean ``make signoff`` as the other releases did.

Releases 1.0 and 1.1.1
======================

.. code-block:: text

   SIGNOFF PASS ed_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS allium_ed: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   project-checks: 10 passed, 0 failed
   SIGNOFF PASS allium_ed_mirror: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   mirror-checks: 11 passed, 0 failed
   MANIFEST PASS: release 1.0, 221 files in build/handoff, commit f4337ca64e5f, working tree clean
   HANDOFF HASHES PASS: 26 files as in runs/021_handoff_1.0.sha256
   MANIFEST PASS: release 1.1.1, 221 files in build/handoff_1.1.1, commit f4337ca64e5f, working tree clean
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -9.9 to +15.6 ps of flat timing
   HANDOFF HASHES PASS: 26 files as in runs/021_handoff_1.1.1.sha256

The final DEFs and GDS of the 1.0 partition and top are byte for byte those
of run 021, and every figure of these three levels equals run 021's. The flat
shift checks now time the partitions' gated registers (run 022) and read
+5.5 ps (1.0) and +5.6 ps (1.1.1) at FF, as before.

Release 1.2
===========

The release 1.2 steps ran from 14:09 to 15:05. The final DEFs of both levels
are byte for byte those of the development build that made the same scripts
at 4 threads before the run, and the partition's power equals that build's.

.. code-block:: text

   SIGNOFF OPEN ed_part_r12 (not signed off): 26 passed; open: goals
           fail power_mw: 30.762 (at most 29.5) [open: ...]
   SIGNOFF OPEN allium_ed_r12 (not signed off): 26 passed; open: levels, goals
           fail ed_part: .../r12/signoff/ed_part/report.json says OPEN [open: ...]
           fail power_mw: 147.9 (at most 142.5) [open: ...]
   project-checks: 11 passed, 0 failed
   MANIFEST PASS: release 1.2, 224 files in build/r12/handoff_1.2, commit 282823ed1ecf
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -8.0 to +15.3 ps of flat timing

The release bars were not applied to release 1.2: they allow nothing open.
The figures are given below against run 021.

====================================  ==============  ==============
Figure                                Run 021, 1.1.1  Run 024, 1.2
====================================  ==============  ==============
Setup WNS, func, SS (sign-off top)    +26.7 ps        +41.6 ps
Setup WNS, func, SS (flat)            +26.7 ps        +39.7 ps
Hold, sign-off, worst of all          +2.3 ps         +7.4 ps
Hold, func, FF / TT (flat)            +8.9 ps / -     +7.4 / +13.4 ps
Hold, shift, FF / TT (flat)           +5.6 ps / -     +7.4 / +13.4 ps
Clock insertion, skew (flat)          373.6, 31.0 ps  376.0, 29.5 ps
Port registers from the mean          21.0 ps         21.3 ps
Power, partition                      30.83 mW        30.76 mW
Power, die                            149.6 mW        147.9 mW
Top's own cells, power                22.09 mW        20.65 mW
Partition cells (spares)              25,597          24,559 (320)
Top cells (spares)                    37,618          32,133 (320)
Die cells, taps, fill, spares aside   140,006         128,769
SLVT cells, partition / top           2,189 / 2,015   2,066 / 626
Partition utilization                 51.95%          52.0%
Partition core width                  2,278 sites     2,264 sites
Static IR, summed VDD / VSS           2.19 / 1.77%    2.09 / 1.53%
Throughput                            17.35 Gpx/s     17.35 Gpx/s
Mutants, default draw                 90%, 100%       90%, 100%
====================================  ==============  ==============

Power and IR rest on the macros' stated power and paths that touch the SRAMs
on their typical-only views, so those figures are estimates. The sign-off
excerpts are in ``runs/excerpts_1.2.rst``.

Not run in this run: the release bars of release 1.2, the second mutant
draw (``--seed 2``, run by the bench work on the 1.2 configuration: 25 of 30
and 17 of 20), and the formal proofs of surviving mutants.
