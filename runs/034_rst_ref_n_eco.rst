..
   ----------------------------------------------------------------------------
   034_rst_ref_n_eco.rst - rst_ref_n core clear ECOs of releases 1.0 to 1.2.1
   ----------------------------------------------------------------------------

====================================================================
Run 034: rst_ref_n in the core reset clear of releases 1.0 to 1.2.1
====================================================================

Releases 1.0 to 1.2.1 cleared the core reset synchronizer by
``rst_core_n & (pll_lock | test_mode)``, so ``rst_ref_n`` reached the core
only at the next ``ref_clk`` edge, through the strap registers and LOCK, and
in test mode never. The stream ports stayed open in between, and the beats
taken then were dropped. Release 1.3 had been mended by laying it out again
(run 032). The earlier releases are frozen, so each takes the same term by
an ECO on its final top. The mirror ECO of 1.1.1 and the interlock ECO of
1.2.1 were then made again on the mended 1.0 and 1.2 tops, so that the
change is made once in each pair. The run used the build of run 033
(commit ``606b3e4``), whose 1.0 and 1.2 tops match their releases' hashes.

ECOs
====

.. code-block:: text

   eco: core reset clear _23482_ from _39605_ (OA21x2_ASAP7_75t_L)
   eco: rst_ref_n buffered on net16
   eco: 33 fill cells taken out
   eco: u_clk_rst.ref_reset_clear at (170.154, 52.380), 0.270 um from _39605_
   eco: router violations 0, antenna violations 0

   ref_clear                spare_000_ao22x1_6        155.628   69.930
   spliced 4 nets: 3 routed whole, 1 kept their wiring and gained a branch
   DRC COMPARE PASS: 2 findings in the ECO, 2 at the start, 0 new
   reset_unmoved_patch: caught, 'NOT-EQUIVALENT'

The 1.2 hand patch was proved equivalent to the synthesis of the patched RTL
in strict mode, register by register, before its spare was assigned.

The first 1.0 ECO took the fill out of an 8 um square (1,047 cells), and was
run again with a window of 2 um over three rows (33 cells). The first mirror
ECO on the mended top stopped in legalization (DPL-0038, 3,753 sites short),
since the mended database still held its fill: the 1.0 ECO now writes the
routed top without fill as the mirror's start. A second run of the 1.2 ECO
gave the same GDS, DEF and netlist byte for byte. On the mended tops the
mirror ECO added 699 cells in its stage's count (661 in sign-off's) and
rerouted 1,468 nets, and the interlock ECO joined its 31 spares and spliced
58 nets, with its hand patch proved equivalent again on the mended netlist.

Sign-off
========

Each top was signed off with ``--record``. The first runs of the 1.0 and
1.2 tops failed: the 1.0 configuration listed fill cells under
``frozen.except``, which sign-off does not count, so the exception matched
nothing, and the 1.2 configuration's pending rows were added after its run
had started. Both were run again with the configurations as committed.

.. code-block:: text

   SIGNOFF PASS allium_ed_reset: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS allium_ed_mirror: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN allium_ed_r12_reset (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN allium_ed_r121 (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record

The frozen M1 item of 1.2.1, whose pending row says 'tool:', was tried
again and still files the 56 new VIA12 cuts under M1. The 1.2 top's ECO gives the
same item (3 new cuts and 1 gone), and the merged M1 mask of its GDS equals
1.2's:

.. code-block:: text

   M1         19/0        6365860    6365861     0.000000  same
   masks that differ: M2 V1 V2 M3 V3 M4 V4 M5
   MASKS PASS: M1 M6 V6 M7 unchanged

Checks and faults
=================

The project's checks ran on each mended top with its own sign-off and the
mended constraints. Flat timing of both levels in ps:

=======================  ======  ======  ======  ======
Flat check               1.0     1.1.1   1.2     1.2.1
=======================  ======  ======  ======  ======
setup, func, SS          +33.4   +31.2   +39.7   +37.9
hold, func, SS           +24.3   +24.3   +22.1   +22.1
hold, func, FF           +8.8    +8.8    +7.4    +7.4
hold, shift, SS          +5.9    +6.3    +22.1   +22.1
hold, shift, FF          +5.2    +5.3    +7.4    +7.4
checks passed            11/11   11/11   12/12   13/13
=======================  ======  ======  ======  ======

Each bench ran every run of its design file and extra bench in Verilator
and four states, the two ``rst_ref_n`` runs among them. ``make
reset-faults`` and ``make r12-reset-faults`` planted the old clear in the
copy of each release and caught both runs in both simulators (16 of 16),
and the 1.2 hand patch with its buffer left on the old clear was refused.
``make r12-r121-faults`` caught its seven faults again on the interlock ECO
made on the mended 1.2 top (the one-sided hand patch, an M1 square, the
missing interlock and a credit reload in both simulators, and a changed
kept LEF).

.. code-block:: text

   ref_reset_ports_verilator: caught, 'ERROR .*after 1 ns of rst_ref_n low'
   ref_reset_test_mode_verilator: caught, 'ERROR .*after 1 ns of rst_ref_n low'
   ref_reset_ports_fourstate: caught, 'ERROR .*after 1 ns of rst_ref_n low'
   ref_reset_test_mode_fourstate: caught, 'ERROR .*after 1 ns of rst_ref_n low'

Hand-off
========

``make handoff`` wrote each release's views on this build. The manifests
passed, and the hashes are committed in ``runs/034_handoff_*.sha256``. The
top's GDS, netlist, timing views, parasitics and constraints differ from the
views of runs 021, 025 and 028, and the LEF and every view of the partitions
and the PLL are unchanged. 1.2.1's 18 kept files equal 1.2's. The stream
ports of the views against flat timing:

.. code-block:: text

   1.1.1  HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -9.6 to +15.6 ps of flat timing
   1.2    HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -8.0 to +15.3 ps of flat timing
   1.2.1  HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -8.0 to +15.3 ps of flat timing
   1.2.1  HANDOFF KEPT PASS: 18 files as in release 1.2, allium_ed.lef among them

A hash check run right after the hashes were written only repeats them;
``make signoff`` is the run that compares them with a fresh build.

Release bars
============

``signoff run --release`` on the same build, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS allium_ed_reset: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS allium_ed_mirror: 31 passed; not applicable: antenna, rebuilt, faults

Not run
=======

* No ``make signoff`` of every release: the four tops were signed off one
  by one on the build of run 033, whose partitions and frozen tops were not
  signed off again. The excerpts of 1.0 and 1.1.1 take the partition's
  report of run 033 on that build.
* The 1.2 and 1.2.1 tops were not run at the release bars, where their
  pending items fail.
* CI passed 17 of 17 steps on a fresh clone of commit ``1ad3223`` (HOME
  empty, ``THREADS=3``) in 44 minutes, beside the top sign-offs of this run.
* Up to four top sign-offs ran side by side and took swap (up to 13 GB of
  the 16 GB file); none was killed.
