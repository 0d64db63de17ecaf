.. ----------------------------------------------------------------------------
.. release_notes.rst - releases of Allium-ED
.. ----------------------------------------------------------------------------

========================
Allium-ED Release Notes
========================

Allium-ED is the phase-only error-diffusion encoder of a holographic near-eye
display, in ASAP7 at 1.125 GHz. Release 1.0 is its first release. Release 1.1
adds a horizontal mirror of each eye's codes and is made as a functional ECO
on the routed top of release 1.0. Release 1.1.1 has exactly the function of
release 1.1 and makes the same ECO in a smaller form, within its own bounds.
Release 1.2 has exactly the function of release 1.1.1 on new base layers at
both levels, with less repair, less power and spare cells. Release 1.2.1 adds
a tag interlock as a metal-only ECO on the spare cells of the 1.2 top.
Release 1.3 is a 1.25 GHz speed grade of release 1.2.1 on new base layers,
inside 1.2's outline. In every release ``rst_ref_n`` clears the core reset
synchronizer at once. Releases 1.0 to 1.2.1 take that clear by an ECO on
their final tops, which the mirror ECO of 1.1.1 and the interlock ECO of
1.2.1 start from (section 7).

1. Release 1.3
==============

Release 1.3 has the function of release 1.2.1, with the tag interlock
synthesized (section 1.2), and runs
the core clock at 1.25 GHz (0.800 ns) from the PLL straps 12'h8B2 (N = 50,
M = 2). It gives 15.42 pixels per cycle x 1.25 GHz = 19.28 Gpx/s, above the
17.92 Gpx/s of a three-sub-frame display mode, where 1.2.1 gives 17.35. Both
levels are laid out again inside 1.2's die and partition outlines, with
1.2's pins and pin order, bump arrays,
channel, spine, PLL position and SRAM places, so the top's abstract keeps
1.2's size and pins and 1.3 drops into the chip floorplan of 1.2. The
straps, the constraints, the timing views, the netlists and every layer of
the GDS change. A chip that keeps 1.2's straps runs 1.3 at 1.125 GHz. The
Allium-ED Specification, section 18, gives the estimate, the measures and
the timing by class.

1.1 Release
-----------

The partition was signed off on the layouts of commit ``b49b4a4`` with
``--record`` (run 030), and the top, laid out again with ``rst_ref_n`` in
the core reset clear, with ``--record`` on the sources of commit
``035a330`` (run 032). Sign-off compares those figures at the release bars.
A ``make signoff`` of commit ``606b3e4`` from an empty build folder, beside
the lock (run 033), rebuilt both levels byte for byte and judged them at the
release bars. The verdicts are given below.

======================  ================================  ==================================
Level                   Sign-off, run 032                 Release bars, run 033
======================  ================================  ==================================
``ed_part_r13``         SIGNOFF PASS, 29 checks passed    SIGNOFF PASS, 29 checks passed
``allium_ed_r13``       SIGNOFF PASS, 29 checks passed    SIGNOFF PASS, 30 checks passed
======================  ================================  ==================================

Run 033 is not a clean record. The 1.3 top's sign-off was killed for
memory in mid-run, and the 1.3 side was run again on the same build from
that step on (``runs/033_make_signoff.rst``).

1.2 What changed
----------------

The changes against release 1.2.1 are listed below.

========================================  ==========================================
Item                                      Change
========================================  ==========================================
core clock                                0.800 ns; the partition's port budgets
                                          400.0 ps a side in functional mode
straps                                    12'h8B2, from 12'h8AD
interlock                                 synthesized with the scheduler, in place
                                          of 31 spare gates
RTL                                       1.2.1's, with its core reset clear
                                          from ``eco/r13/rtl_ref_reset.patch``;
                                          the error loop keeps its four stages
latency                                   none added; the workload takes 4,250
                                          cycles
placement repair of the partition         setup repaired with Vt swaps and sizing
                                          to zero slack before the tree
testbench                                 straps from ``+pll_cfg``; the random
                                          reset points of two tests kept inside
                                          the 0.800 ns cycle (``tests/r13``)
flat timing                               hold at SS as well, in both modes
========================================  ==========================================

1.3 What is closed
------------------

The figures of release 1.3 against its targets and release 1.2 are given
below. Timing is sign-off's unless marked flat. SRAM paths are timed on
typical-only views with a 10% derate, and power and IR rest on the macros'
stated power, so those figures are estimates.

===================================  ============  ===============  ============
Figure                               1.2, run 025  Target           1.3, run 032
===================================  ============  ===============  ============
``clk_core`` period                  0.8888 ns     0.800 ns         0.800 ns
setup WNS, SS, flat                  +39.7 ps      at least 0       +7.9 ps
setup WNS, sign-off, partition       +41.7 ps      at least 0       +27.8 ps
setup WNS, sign-off, top             +41.6 ps      at least 0       +19.8 ps
hold WNS, flat, FF and TT            +7.4 ps       at least +2 ps   +7.4 ps
hold WNS, flat, SS, func / shift     not run       at least +2 ps   +21.5 / +10.9 ps
hold WNS, sign-off, partition        +8.3 ps       at least +2 ps   +8.1 ps
hold WNS, sign-off, top              +7.4 ps       at least +2 ps   +7.4 ps
throughput                           17.35 Gpx/s   at least 17.92   19.275 Gpx/s
``bench_cycles``                     4,250         at most 4,250    4,250
SLVT cells, partition                8.4%          at most 32%      11.7%
SLVT cells, top                      1.9%          at most 32%      7.5%
die cells, taps, fill, spares aside  128,769       at most 135,000  134,513
``ed_part`` power (estimate)         30.76 mW      at most 33.5 mW  32.05 mW
top power (estimate)                 147.9 mW      at most 162 mW   155.12 mW
die area, partition                  21,838 um2    at most 21,839   21,838 um2
die area, top                        119,105 um2   at most 119,106  119,105 um2
partition utilization                52.0%         52 +/- 1%        52.4%
static IR, partition, VDD / VSS      0.43 / 0.46%  at most 1.0%     0.49 / 0.60%
static IR, top, VDD / VSS            1.66 / 1.07%  at most 2.0%     1.73 / 1.11%
static IR, sum, VDD / VSS            2.09 / 1.53%  at most 3%       2.21 / 1.71%
spare groups                         32 a level    32 a level       32 a level
===================================  ============  ===============  ============

In run 033 the hand-off's timing views of 1.3 lie within -7.0 to +15.3 ps
of flat timing at SS, TT and FF once its clock reconvergence credit is left
out (bound +/-20 ps), and the top's abstract keeps 1.2's size and its 1,033
pins in order.

1.4 What is open
----------------

Nothing of release 1.3 stands in ``signoff/pending``. One clean ``make
signoff`` of every release, with nothing else running beside it, is still
to be made.

- Flat setup is +7.9 ps at SS, at ``s_axis_r_tdata[1]`` into its ingress
  register, through three hold buffers of the top's repair (Allium-ED
  Specification, section 18.4). Sign-off gives the top +19.8 ps.
- The second mutant draw (``--seed 2``) on the 1.3 top of run 030, before
  the ``rst_ref_n`` change and not made again since, catches 25 of 30
  mutants (83.3%, under the 85% bar; two more were proved equivalent), with
  the survivors of 1.2.1's draw: 0, 4, 17, 25 and 27, and controls 92, 102
  and 104 (section 2.4). Mutants 4 and 27 and controls 102 and 104 change
  no output, as the word-level proofs of release 1.2 show for the same
  partition RTL. No better test was written for 0, 17 and 25 in this
  release. The default draw, which sign-off judges, catches 90% and 100%
  of the controls.
- The bench's random reset points of ``reset_core`` and ``mirror_reset``
  are moved for 1.3 (section 1.2), so 1.3 runs those two tests with
  stimulus that differs from 1.2.1's.
- Sign-off's bench takes twelve runs; the other eleven runs and the credit
  bench run as its extra benches, and the partition checkers outside it.

2. Release 1.2.1
================

Release 1.2.1 changes one rule of the ingress. A first segment whose tag is
still carried by a sub-field held in one of its eye's partitions waits at
the ingress until that sub-field's tlast segment has been transferred on
``m_axis``, and then opens (Allium-ED Interface Specification, section 2.3,
rule 2, and section 6). On each eye's ``m_axis`` the code segments of two
sub-fields with one tag then never interleave, so a sink may key on the tag
alone. Everything else is the function of release 1.2. The change is made on
the final 1.2 top in metal and vias only, with 31 of its spare gates, so
release 1.2.1 is a drop-in replacement for release 1.2: the outline, pins,
abstract, constraints, partition and PLL are those of 1.2, and wafers held
before the first metal take it. The Allium-ED Specification, section 17,
gives the readings on 1.2, the patch and the method. As handed off, the ECO
is made on the 1.2 top with the ``rst_ref_n`` core clear, and the sections
below give the figures of its first release, runs 027 and 028, except where
section 7 gives those of run 034.

2.1 Release
-----------

The release is made from commit ``65d49a7`` on a rebuild of release 1.2
(run 027), whose top and partition GDS, top DEF and netlist have the hashes
of run 025. The ECO stage stops on any other start. The verdicts of the
1.2.1 top in run 027 and in the clean run 028 are given below.

======================  ==================================  =================================
Level                   Sign-off, run 027                   Sign-off, run 028
======================  ==================================  =================================
``allium_ed_r121``      SIGNOFF OPEN, 28 checks passed,     SIGNOFF OPEN, 27 checks passed,
                        the frozen M1 layer and the         open on the same two items
                        partition's verdict open
``ed_part_r12``         the partition of release 1.2,       SIGNOFF OPEN, 26 checks passed,
                        SIGNOFF OPEN on its power goal      its power goal open
                        (30.76 mW against 29.5 mW)
``allium_ed_r121``,     SIGNOFF FAIL, 29 checks passed,     SIGNOFF FAIL, 28 checks passed,
release bars            failed on the two items alone       failed on the two items alone
======================  ==================================  =================================

Both open items stand in ``signoff/pending``. Sign-off's frozen check counts
the 56 new VIA12 cuts, where the changed nets land on the cells' M1 pins, as
changes of M1. A spare's output had no wiring in release 1.2, so it can't
be joined without one, and the merged M1 mask of the two releases is equal
(XOR area 0, ``make r12-check-masks-r121``), so the item is open as a
limit of the check. The top's levels check reads release 1.2's partition,
whose power goal stays open as in section 3.4. At the release bars
(``SIGNOFF_FLAGS=--release``, run 027) the top fails on these two items
alone, with the record check among the passed ones.

One ``make signoff`` from a clean checkout of commit ``93d061e`` (run 028,
``runs/028_make_signoff.rst``) rebuilt releases 1.0, 1.1.1, 1.2 and 1.2.1
and signed off every level of each with the project's checks. Every level
kept its verdict, the hand-off views of 1.0 and 1.1.1 kept run 021's hashes,
those of 1.2 the hashes committed from run 025, and the 18 files of 1.2.1
that must stay as in 1.2 kept 1.2's. The 1.2.1 top's DEF, GDS and netlist
and sign-off's record are those of run 027. The 1.2.1 top passes one check
fewer than in run 027, since a clean checkout has no lock to compare. The
26 view hashes of run 028's hand-off of 1.2.1 are recorded in
``runs/028_handoff_1.2.1.sha256``. ``make signoff`` now compares the views
of 1.2.1 with those of run 034 (section 7).

2.2 What changed
----------------

========================================  ==========================================
Item                                      Change
========================================  ==========================================
RTL                                       the hold term of ``ed_sched`` and the
                                          snapshot tags into it
                                          (``eco/interlock/rtl.patch``)
Testbench                                 three runs (``interlock_wait``,
                                          ``interlock_beside``, ``interlock_reset``)
                                          and a checker on each eye's ``m_axis``
                                          that fails when two sub-fields with one
                                          tag interleave; three runs of 1.2 move to
                                          the extra bench
Reference model                           the egress compare of several
                                          sub-fields, each tag's in the order they
                                          opened, so that an interleave of one tag
                                          fails (``eco/interlock/model.patch``)
Netlist                                   31 spare gates joined at five pins of the
                                          hold cone, proved equivalent to the
                                          synthesis of the patched RTL
Layout                                    58 nets rerouted on M2 to M5, 16 of them
                                          keeping their wiring with a branch added;
                                          no cell added, moved, resized or removed
Masks                                     V1, M2, V2, M3, V3, M4, V4 and M5 made
                                          again; M1, M6, V6, M7 and every base
                                          layer kept
========================================  ==========================================

The patches of the RTL, testbench and model, the hand patch, the spare
groups and the hashes of the start are in ``eco/interlock/``, and the ECO's
layout scripts in ``flow/r121/`` with its make in ``flow/r121.mk``. The ECO
in the channel beside the spine is shown below, drawn by
``scripts/interlock_picture.py`` (``make r12-picture-r121``) from the 1.2
and 1.2.1 DEFs.

.. figure:: img/allium_ed_r121_eco.png
   :alt: the 1.2.1 interlock ECO in the channel beside the spine

   Run 027: the 31 spares used in red, the free spares in orange, new
   wiring by layer (M2 green, M3 blue, M4 yellow, M5 magenta) and the kept
   wiring of changed nets in grey

2.3 What is closed
------------------

Every goal of release 1.2.1 is met, from sign-off's run 027 on the 1.2.1
top, and run 028 gave the same figures.

====================================  ==============  ==============  ===================
Figure                                1.2, run 025    Goal            1.2.1, run 027
====================================  ==============  ==============  ===================
cells added, removed, moved, resized  -               none            none
nets rerouted                         -               at most 200     58
shapes changed on M6, V6, M7          -               none            none
shapes changed on M1                  -               none            56 new VIA12 cuts
                                                                      by sign-off's
                                                                      count (open); the
                                                                      M1 mask is equal
setup WNS, SS, sign-off               +41.6 ps        at least +25    +37.9 ps
setup WNS, SS, flat                   +39.7 ps        at least +25    +37.9 ps
hold WNS, every corner and mode       +7.4 ps         at least +2     +7.4 ps
port registers from the mean arrival  21.3 ps         at most 30      21.3 ps
top power, workload                   147.9 mW        at most 148.0   147.91 mW
bench_pixels_per_cycle                15.42           the same        15.42
top LEF                               -               equal to 1.2's  equal (hash)
====================================  ==============  ==============  ===================

The project's own checks of release 1.2.1 passed 13 of 13 (``make
r12-r121-checks``, run 027): the routed halo, the mask comparison, the
channel, the SLVT counts of both levels (2,066 and 626), the die's 128,769
cells, summed IR (VDD 2.09%, VSS 1.53%), flat clock insertion and skew
(376.0 and 29.5 ps), flat setup at SS (+37.9 ps) and flat hold at FF and TT
in both modes (+7.4 and +13.4 ps), the scan shift through all 20 chains, the
four-state run of ``interlock_reset``, all 21 bench runs in both simulators
and the credit testbench. ``make handoff`` writes release 1.2.1 into
``build/r12/handoff_1.2.1``: its manifest passed with 224 files, the
stream-port timing of its views lay within -8.0 to +15.3 ps of flat timing
(bound +/-20 ps), and its abstract, constraints and the partition's and
PLL's views, 18 files in all, keep the hashes of release 1.2 (``make
check-handoff-kept``). The hand-off of release 1.2 from the same build keeps
all 26 hashes of run 025.

The bench of release 1.2.1 holds 21 runs, twelve in the design file and
nine in the extra bench. Three are new. ``interlock_wait`` chains eight
sub-fields with one tag on each eye while the other partition is free, and
releases the old tlast 0 to 250 cycles after the next first segment is
offered, so that a first segment waits three or more cycles, the partition
frees in a waiting cycle, and the sink stalls for 200 cycles or more while a
first segment waits; in its last round the sink stops with eight segments
of the old sub-field still to leave. ``interlock_beside`` reuses a tag while
the other partition holds an open sub-field, with a configuration beat
right behind the waiting first segment, and then sends one tag four times
back to back. ``interlock_reset`` pulses ``rst_core_n`` and then
``rst_ref_n``, which drops LOCK, while both eyes hold a first segment. Each
run compares every code segment with the reference model bit for bit, and a
check on each eye's ``m_axis`` fails when segments of two sub-fields with one
tag interleave. The ingress must take its next beat by the third edge after
the one at which the old tlast is transferred (Allium-ED Interface
Specification, section 2.3, rule 6). A first segment with a tag that is open
is still discarded. A new checker follows each row slot's input credits.
``make r12-fault-bench-r121`` runs a scheduler without the interlock term,
which fails the interleave check, and one with a slot's credit count
reloaded in every cycle, which fails the credit checker, each in both
simulators.

2.4 What is open
----------------

* Sign-off's frozen item ``layer/M1`` counts 56 new VIA12 cuts while the
  M1 mask is equal, and stays open with a ``tool:`` reason in
  ``signoff/pending``. ``make r12-check-masks-r121`` stands in for it and
  fails when any M1 shape is drawn.
* The top's levels check reads release 1.2's partition, open on its power
  goal; 1.2's power rows are not attempted again in this release.
* The default mutant draw catches 27 of 30 mutants and 20 of 20 controls.
  With ``--seed 2`` the bench catches 25 of 30 (83.3%, under the 85% bar)
  and 17 of 20 controls. Mutant 0 of that draw reloads the credit count of
  the left eye's partition 1, slot 8 in every cycle, which no port shows,
  since the slot still has a free position when its early beat arrives; the
  new credit checker catches it, but sign-off builds its bench without the
  checkers. Mutants 4, 17, 25 and 27 and controls 92, 102 and 104 are those
  of release 1.2 (section 3.4).
* The tag-interleave check fires only where the sink holds back several
  segments of the old sub-field, which the last round of ``interlock_wait``
  does.
* Setup at SS is +37.9 ps, 3.7 ps less than in release 1.2, on eye 1's path
  from the snapshot through three x1 spare levels to ``_35080_``.
* The weaknesses of release 1.2 below stand.


3. Release 1.2
==============

Release 1.2 lays out both levels again from the 1.0 RTL with the mirror
patch, so the mirror is no longer an ECO. The function, the ports, the
protocols and the configuration are those of release 1.1.1, so a source or
sink that works with release 1.1.1 works unchanged. The outline is new: the
partition is 0.76 um narrower and the die 1.52 um narrower, so the hand-off
LEF of release 1.2 differs from release 1.1.1's and the block is not a
drop-in replacement in a floorplan. The pins keep their edges and order and
the bump arrays their pitch and symmetry. The Allium-ED Specification,
section 16, gives the measures and their estimate. The flow scripts and
settings of release 1.2 are in ``flow/r12/`` and its make in ``flow/r12.mk``,
so the scripts that build releases 1.0 and 1.1.1 are unchanged. As handed
off, the final top takes the ``rst_ref_n`` core clear on one spare
(section 7), and the sections below give the figures of the top before that
change.

3.1 Release
-----------

The release is made from commit ``cb2be03``. Run 025 cloned it into an
empty folder and ran ``make signoff`` at ``THREADS=6``, with sign-off at 12
threads. In one run it rebuilt and signed off releases 1.0 and 1.1.1, whose
hand-off views kept the hashes of run 021, built and signed off release
1.2, and signed off both 1.2 levels again at the release bars. Every final
DEF and GDS equals that of run 024 byte for byte, and so do sign-off's record
and the generated tables. Run 024 made release 1.2 from commit ``282823e`` on
a build of ``f4337ca`` after a fix of the recipe's sign-off flags. The
verdicts are given below, and run 028 gave the same.

======================  ==================================================
Level                   Sign-off, run 025
======================  ==================================================
``ed_part_r12``         SIGNOFF OPEN, 26 checks passed, the power goal open
``allium_ed_r12``       SIGNOFF OPEN, 26 checks passed, the power goal and
                        the partition's verdict open
Both, release bars      SIGNOFF FAIL, 27 checks passed, failed on the same
                        items alone
======================  ==================================================

Every check of the locked limits passes at both levels, and the project's
own checks of release 1.2 passed 11 of 11: flat setup and flat hold at FF
and TT in both modes with their floors, clock tree, utilization, channel,
SLVT counts, the die's cells and spares, summed IR, the scan shift through
all 20 chains and the four-state run. The release bars allow nothing open,
so both levels fail there on the power goals and the partition's verdict,
and on nothing else, and the run ended with exit code 2 from the release
bars alone (``runs/025_make_signoff.rst``). Releases 1.0 and 1.1.1 kept
SIGNOFF PASS in runs 025 and 028, with 27 checks passed on ``ed_part``, 28
on ``allium_ed`` and 29 on ``allium_ed_mirror``. ``make handoff`` writes the
views of release 1.2 into ``build/r12/handoff_1.2``: its manifest passed
with 224 files, and the stream-port timing of its views lay within -8.0 to
+15.3 ps of flat timing (bound +/-20 ps). Their hashes are committed in
``runs/025_handoff_1.2.sha256``, and those of the views as handed off now in
``runs/034_handoff_1.2.sha256`` (section 7).

3.2 What changed
----------------

The measures and what each gave are listed below, from the classes of
sign-off's per-instance power (``make power-classes``) and the layouts of
runs 023 and 024.

========================================  ==========================================
Measure                                   Result
========================================  ==========================================
HB1 to HB4 hold cells in the top's        the top's hold buffers 3,798 to 2,487,
repair, margin 6.5 ps at both levels,     2,287 of them on the ingress path
SRAM inputs 10 ps
scan chains restitched by clock leaf      the partition's scan-input hold buffers
after the tree                            1,178 to 100; 94% of hops on one leaf
no sharpening buffers on global routes    the top's repair cells 9,354 to 4,617,
at the top, repeaters on a static net     no limit broken
over its slew limit
clock gates inferred in the partition's   0.11 mW a partition
synthesis
partition clock leaves of BUFx8 at most   0.09 mW a partition
strap registers padded to 20 ps at FF     shift hold at TT kept above the floor
spare cells, 32 groups a level            320 cells at each level, about 1%
outline from the routed area at 52%       2,264 sites, 52.0%
========================================  ==========================================

Power recovery on global routes was tried and taken back by repair, and
clock gates in the top's synthesis (2.96 mW less at the top) were dropped,
since their registers came 40 to 130 ps after the others, against the tree
bounds and the port rule. Both are recorded in ``runs/023_r12_layouts.rst``.

3.3 What is closed
------------------

Every target of the specification holds at release 1.2, and so do its own
targets but power. The figures are given below, from run 024 (equal in runs
025 and 028), beside those of release 1.1.1 (run 021, equal in run 024). The
limits are the specification's, and where release 1.2 sets its own (the
Allium-ED Specification, section 16) they are those of 1.2. Placed counts
leave out taps and fill, and include the clock tree, every repair buffer and
the spare cells. The layers were met as sign-off's routing check reads them,
and the halo as ``scripts/check_halo.py`` reads it.

======================================  ========================  ========================  ========================
Target                                  Limit                     Run 024 (1.2)             Run 021 (1.1.1)
======================================  ========================  ========================  ========================
Die cells, taps, fill and spares aside  at most 130,000 (the      128,769                   140,006
                                        specification: about
                                        117,000)
Partition cells                         about 26,000, at most     24,559 placed, 320 of     20,650 synthesized,
                                        52,000                    them spare                25,597 placed
Top cells                               about 13,000, at most     23,892 synthesized,       24,146 synthesized,
                                        26,000                    32,133 placed, 320 of     37,618 placed
                                                                  them spare
Power, partition, workload              at most 29.5 mW           30.76 mW (open)           30.83 mW
Power, die, workload                    at most 142.5 mW          147.9 mW (open)           149.6 mW
Setup, func, SS 0.63 V 100 C, 5% OCV,   0.8888 ns, at least       +39.7 ps (top +41.6)      +26.7 ps (top +26.7)
flat                                    +25 ps
Hold, every corner and mode, sign-off   at least +2 ps            +7.4 ps top, +8.3 ps      +2.3 ps (shift, TT,
                                                                  partition                 top)
Hold, FF and TT, both modes, flat       at least +2 ps            +7.4 ps FF, +13.4 ps      func +8.9 ps, shift
                                                                  TT, in both modes         +5.6 ps (FF)
Scan shift, 100 MHz                     setup and hold met        +691.3 ps setup           +720.4 ps setup
Uncertainty                             25 ps setup, 8 ps hold    applied in every mode     applied in every mode
SLVT cells, partition and top           run 021's counts          2,066 and 626             2,189 and 2,015
SLVT share, partition and top           at most 32%               8.4%, 1.9%                8.6%, 5.4%
Partition utilization                   52%                       52.0% (2,264 sites)       51.95%
Die area, partition and top             21,980 and 119,700 um2    21,838 and 119,105 um2    21,969 and 119,646 um2
Channel between partitions              at most 12 um             11.88 um                  11.88 um
Layers, partitions and top              M1-M6, M1-M7              met                       met
PLL halo, cells and foreign wires       clear                     clear                     clear
Spare cells, partition and top          about 1%                  1.30%, 1.00%              none
Throughput                              11.9 Gpx/s                17.35 Gpx/s (15.42        17.35 Gpx/s
                                                                  pixels per cycle)
Clock insertion and skew, flat          595 ps, 100 ps            376.0, 29.5 ps            373.6, 31.0 ps
Port registers from the mean            30 ps                     21.3 ps                   21.0 ps
Static IR drop, partition (VDD, VSS)    1.0%                      0.43%, 0.46%              0.54%, 0.67%
Static IR drop, top (VDD, VSS)          2.0%                      1.66%, 1.07%              1.65%, 1.10%
Static IR drop, summed (VDD, VSS)       3%                        2.09%, 1.53%              2.19%, 1.77%
Static IR drop, PLL pins                2%                        1.24%, 0.07%              1.24%, 0.07%
DRC, LVS, routing                       clean                     clean                     clean
Coverage, mutants                       90%, 85% and 70%          100% lines and            100%; 90% and 100%
                                                                  branches; 90% and 100%
======================================  ========================  ========================  ========================

By class of sign-off's power (``make power-classes``), the top's own cells
draw 20.65 mW against 22.09 mW in release 1.1.1. Paths that touch the
SRAMs rest on their typical-only views, and power and IR on the macros'
stated power, so those figures are estimates. The sign-off excerpts are in
``runs/excerpts_1.2.rst``, and the record of the run in
``runs/024_make_signoff.rst``.

3.4 What is open
----------------

* The partition draws 30.76 mW in the workload against the target of
  29.5 mW, and the die 147.9 mW against 142.5 mW. Both goals stand in
  ``signoff/pending``, with the top's levels check, which reads the
  partition's open verdict. Flops and the clock tree and gates draw 8.9 of
  the partition's 12.8 mW of standard-cell power (70%), and none of the plan's
  measures changes them. Three attempts on the partition (the plan's
  measures, clock gates inferred in synthesis, leaf buffers of BUFx8 at
  most) gave 0.07 mW in all against release 1.1.1 (runs 023 and 024). Clock
  gates in the top's synthesis saved 2.96 mW at the top but broke the tree
  bounds and were dropped.
* Release 1.2 is not signed off at the release bars, which allow nothing
  open: both levels fail there on the power goals alone (runs 025 and
  028).
* With ``--seed 2`` the bench of release 1.2 (that of 1.1.1 with the credit
  testbench) catches 25 of 30 mutants (83.3%, under the 85% bar) and 17 of
  20 controls, as in release 1.1.1. The credit testbench catches a scheduler
  that sends without a credit on slots 9 to 15, but mutants 0 and 92 (slots
  8 and 5) survive, since under a legal source the slot that runs out first
  in a stall is always one of slots 9 to 15 (``tests/formal/eco_proofs.rst``,
  section 4.2). The other survivors are those of release 1.1.1. Mutants 4
  and 27 and controls 102 and 104, whose bit-level proofs end undecided,
  are proved to change no output by induction on a word-level model of the
  error-row buffer (``make formal-mutants-eco-err-row-induct``), and each
  control ends in a counterexample.
* The margins are thin in two places: the partition's setup at SS (+41.7 ps
  at the level) and the port registers' spread of 21.3 ps against 30 ps.
* The layout's repair loads only the slow and fast corners. Release 1.2
  pads the strap registers, whose shift hold is thinnest at TT, and reads
  flat hold at TT in both modes in every run.
* The top synthesizes 23,892 cells against the plan's 13,000, the
  difference being registers that the interface needs. It places 32,133,
  where release 1.1.1 placed 37,618.
* The credit testbench is in the extra bench, since sign-off's bench takes
  twelve runs.
* The weaknesses of releases 1.1.1 and 1.0 below stand, except that both
  levels of release 1.2 carry 32 groups of spare gates. Neither level has
  spare flops.


4. Release 1.1.1
================

Release 1.1.1 reverses the codes of a mirrored segment once per eye, at the
egress port register ``m_tdata`` after the merge of the two partitions, where
release 1.1 reversed them ahead of each partition's code buffer. The column
is replaced where it was in release 1.1. The function, the ports, the
configuration bit and the partition are those of release 1.1, so a source or
sink that works with release 1.1 works unchanged. The Allium-ED
Specification, section 15.3, gives the new placement and section 15.5 the
estimate by class. As handed off, the ECO is made on the 1.0 top with the
``rst_ref_n`` core clear, and the sections below give the figures of its
first release, run 021, except where section 7 gives those of run 034.

4.1 Release
-----------

The release is made from commit ``83fd0d2``. Its figures come from run 021,
one ``make signoff`` from a clean checkout at ``THREADS=6``, with sign-off at
12 threads, which rebuilt release 1.0 from RTL to GDS, signed off both of its
levels, ran the ECO on the routed top, signed off the ECO's top and wrote
the hand-off views of release 1.1.1. The release bars were then applied to
the same build by ``signoff run --release`` at the partition and at the
ECO's top. The verdicts are given below.

======================  ==================================  =================================
Level                   Sign-off, run 021                   Release bars, same build
======================  ==================================  =================================
``ed_part``             SIGNOFF PASS, 27 checks passed      SIGNOFF PASS, 28 checks passed
``allium_ed`` (1.0)     SIGNOFF PASS, 28 checks passed      not run again (run 016)
``allium_ed_mirror``    SIGNOFF PASS, 29 checks passed      SIGNOFF PASS, 30 checks passed
======================  ==================================  =================================

The project's own checks passed 11 of 11 on the ECO's top and 10 of 10 on the
1.0 top. ``make handoff`` wrote the views of release 1.1.1 into
``build/handoff_1.1.1`` (MANIFEST PASS, 221 files), and their stream-port
timing lay within -9.9 to +15.6 ps of flat timing (bound +/-20 ps). The
ECO's own goals, which sign-off judges, all passed, and ``signoff/pending``
is empty, so release 1.1.1 is signed off. ``make handoff RELEASE=1.0`` on
the same build gives release 1.0's 26 layout and view files with the same
hashes as before. The 26 hashes of each release are committed in
``runs/021_handoff_1.0.sha256`` and ``runs/021_handoff_1.1.1.sha256``, and
runs 024, 025 and 028 kept them file for file. The views as handed off now
have the hashes of run 034 (section 7).

4.2 The ECO
-----------

The ECO starts from the routed 1.0 top before fill, which now holds the
``rst_ref_n`` core clear of section 7. It adds 448 gates and flops: the six mirror flops with copies of the load enables of the width and
tag registers, beside those registers; the column's subtractor and selects
for each partition; for each eye a rebuilt merge select, the mirrored flag
of the partition it picks, four select buffers for each polarity and 128
selects on the D nets of the port registers. Repair adds buffers on the
long wires between a register's input logic and the select of the opposite
code. No cell of the start is moved, resized or removed. The figures below
are those of sign-off's frozen and goals checks.

==========================================  ==============  ============  ==============  ============
Figure                                      Estimate 1.1.1  Bound         Run 018 (1.1)   Run 021
==========================================  ==============  ============  ==============  ============
Cells added                                 about 500       838           803             644
Nets rerouted                               about 1,130     1,625         1,976           1,405
Start cells moved, resized or removed       none            0             0               0
==========================================  ==============  ============  ==============  ============

By the classes of the ECO stage's breakdown, the 1,406 nets that it counts
are 421 driven by the new gates and flops (estimate about 466), 223 by repair
buffers (about 30), 256 D nets of the port registers (256), 63 register
outputs (about 72), 11 buffers shared with a scan input (about 14), 40 other
changed nets, clock leaves and scan links (about 42) and 392 neighbours whose
wiring alone changed (about 250). Repair and the router's neighbours took
what the estimate had kept in hand. Sign-off counts one net fewer (1,405).
The breakdown (``scripts/eco_net_breakdown.py``) is a diagnosis, and
sign-off's goals judge. The record of the attempt, with its slack reading and
its three layouts, is ``runs/019_mirror_eco_port_registers.rst``. Made again
on the mended 1.0 top in run 034, the ECO adds 661 cells and reroutes 1,468
nets in sign-off's count, within the same bounds.

The ECO's added cells are shown below, drawn by ``scripts/eco_picture.py``
(``make picture-mirror``).

.. figure:: img/allium_ed_mirror_eco.png
   :alt: the mirror ECO's added cells on the 1.0 top

   The mirror ECO's added cells in red, run 034: the code selects at the
   egress port registers in the west and east channels, the column logic and
   flops in the spine

4.3 What is closed
------------------

Every target of the specification holds at the ECO's layout. The main ones
are given below, from run 021, beside those of release 1.1 (run 018).

==========================================  ============  ================  ================
Target                                      Limit         Run 021 (1.1.1)   Run 018 (1.1)
==========================================  ============  ================  ================
Setup, func, SS, flat                       at least 0    +26.7 ps          +33.2 ps
Hold, FF, flat (func, shift)                at least 0    +8.9, +5.6 ps     +8.9, +5.7 ps
Hold, shift, TT, top                        at least 0    +2.3 ps           +2.4 ps
Throughput                                  11.9 Gpx/s    17.35 Gpx/s       17.35 Gpx/s
Clock insertion, flat                       595 ps        373.6 ps          373.6 ps
Clock skew, flat                            100 ps        31.0 ps           31.0 ps
Port registers from the mean                30 ps         21.0 ps           21.0 ps
SLVT share, top                             32%           5.4%              4.4%
Static IR drop, top (VDD, VSS)              2.0%          1.65%, 1.10%      1.65%, 1.10%
Static IR drop, summed (VDD, VSS)           3%            2.19%, 1.77%      2.19%, 1.77%
Static IR drop, PLL pins                    2%            1.24%, 0.07%      1.24%, 0.07%
Partition utilization                       52%           51.95%            51.95%
DRC, LVS, routing                           clean         clean             clean
==========================================  ============  ================  ================

Paths that touch the SRAMs rest on their typical-only views, and power and IR
on the macros' stated power, so those figures are estimates. The sign-off
excerpts are in ``runs/excerpts_1.1.1.rst``, and the record of the run in
``runs/021_make_signoff.rst``.

The testbench of release 1.1.1 requires, in ``mirror_change`` and
``mirror_backpressure``, that each eye hold a segment in its port register
right after a segment of the other partition with the other mirror flag, in
both directions. In ``mirror_backpressure`` a mirrored and an unmirrored
sub-field run side by side on each eye, and ``mirror_widths`` adds a
sub-field whose input segment comes 200 cycles late. The ``smallest`` run
replays a mirrored case of the reference model (``eco/mirror/cases``), and
every egress beat of every replayed case is compared bit for bit with its
file.

4.4 What is open
----------------

* With ``--seed 2``, sign-off's second mutant draw, the 1.1.1 bench catches
  25 of 30 mutants (83.3%, under the 85% bar) and 17 of 20 control mutants,
  against 24 of 30 with the bench of release 1.1. Every survivor is in the
  logic of release 1.0. Mutant 25 is proved to change no output (``make
  formal-mutants-eco``). The proofs of mutants 4 and 27 and of controls 102
  and 104, extra or repeated accesses to the error-row buffer, end undecided
  at their time limits, so ``make formal-mutants-eco-err-row`` fails.
  Mutant 17 sets a strap bit that the PLL model ignores and has no proof.
  Mutants 0 and 92 hold a credit count of one scheduler slot above 0; the
  bench reaches that state and they still survive, so they need a better
  test, whose stimulus is described in ``tests/formal/eco_proofs.rst``. The
  default draw, which sign-off judges, catches 27 of 30 and 20 of 20.
* The setup slack of the ECO's top fell from +35.3 ps to +26.7 ps at SS,
  since the code selects add a buffer and a select after the port
  registers' input logic.
* The margins are thin in two places: shift hold at TT is +2.3 ps at the
  top, and the port registers lie within 21.0 ps of their mean arrival
  against 30 ps.
* Up to run 021 the flat shift check held ``scan_en`` at its port, so the
  partitions' gated registers were not timed in flat shift timing. The check
  times them from run 022 on.
* The mirror runs can't see the reset value of the mirror flag at the ports,
  since a legal configuration always sets it, and do not observe which
  partition a sub-field takes.
* Sign-off's bench takes twelve runs, so six 1.0 runs are in the extra bench
  of the ECO's configuration, which counts them for coverage and mutants but
  not at a release. ``make check-bench-mirror`` runs all eighteen runs in
  both simulators.
* The weaknesses of release 1.0 below stand.


5. Release 1.1
==============

Bit 13 of a configuration beat is now the mirror flag M of its eye. With
M = 0 every code segment leaves exactly as in release 1.0. With M = 1 each row
is mirrored, so the segment that release 1.0 sends as column c leaves as
column W/32 - 1 - c with its 32 codes reversed, and the segments of a row
leave in decreasing column. Rows, tags, colors, the merge, the credits and
the throughput are unchanged. The Allium-ED Specification, section 15, and
the Allium-ED Interface Specification, sections 2.2, 3 and 7, give the
details.

Release 1.0 ignored bits 13 to 15 of a configuration. A source written for
release 1.0 that sets bit 13 gets mirrored codes from release 1.1, so it must
clear that bit. Bits 14 and 15 stay ignored.

The partition ``ed_part`` and its layout are those of release 1.0. The
committed RTL, testbench, reference model and scripts of release 1.0 are kept,
and the patches of the mirror (``eco/mirror/``), whose RTL patch changes
``ed_cfg``, ``ed_egress`` and the top module, are applied by make to a copy
in the build folder. The reference model's own tests pass on both versions
of the model. The top is changed by an ECO on its routed database before
fill, and is then filled again and signed off with its own configuration,
``allium_ed_mirror``.

5.1 Release
-----------

The release is made from commit ``17770b2``, and release 1.1 builds from that
commit; the later head builds release 1.1.1. Its figures come from run 018,
one ``make signoff`` from a clean checkout at ``THREADS=6``,
with sign-off at 12 threads, which rebuilt release 1.0 from RTL to GDS,
signed off both of its levels, ran the ECO on the routed top and signed off
the ECO's top with the sign-off command (version 1.6d). The release bars
were then applied to the same build by ``signoff run --release`` at the
partition and at the ECO's top. The verdicts are given below.

======================  ==================================  =================================
Level                   Sign-off, run 018                   Release bars, same build
======================  ==================================  =================================
``ed_part``             SIGNOFF PASS, 27 checks passed      SIGNOFF PASS, 28 checks passed
``allium_ed`` (1.0)     SIGNOFF PASS, 28 checks passed      not run again (run 016)
``allium_ed_mirror``    SIGNOFF OPEN, 28 checks passed,     SIGNOFF FAIL with the release
                        goals open                          bars, 29 checks passed, goals
                                                            failed
======================  ==================================  =================================

The ECO's top passes every check that the top's locked limits set, and the
project's own checks passed 11 of 11 on it. The one item that is not met is
the ECO's own goal on the nets that it reroutes (section 4.2). It stands in
``signoff/pending``, so ``make signoff`` gives SIGNOFF OPEN, and the release
bars, which allow nothing open, fail on it. Release 1.1 is therefore not
signed off. It goes on from the ECO's routed database of run 018, whose
hand-off views ``make handoff`` wrote into ``build/handoff_1.1`` (MANIFEST
PASS, 221 files) and whose stream-port timing lay within -9.4 to +15.6 ps of
flat timing (bound +/-20 ps).

5.2 The ECO
-----------

The ECO starts from the routed 1.0 top before fill. It adds 672 gates and
flops: the six mirror flops with copies of the load enables of the width and
tag registers, 128 select gates per partition for the codes, and the
column's subtractor and selects. Repair adds 131 buffers, mostly on the two
select nets of each partition, which drive 135 gates each. No cell of the
start is moved, resized or removed. The figures below are those of
sign-off's frozen check, against the estimate of the Allium-ED
Specification, section 15.5.

==========================================  ============  ============  ============
Figure                                      Estimate      Bound         Run 018
==========================================  ============  ============  ============
Cells added                                 about 670     838           803
Nets rerouted                               about 1,300   1,625         1,976
Start cells moved, resized or removed       none          0             0
==========================================  ============  ============  ============

The estimate of the nets left out about 270 buffers that the scan chain
shares with the code buffer, most of the repair buffers and the 292
neighbouring nets that the router rewired (``runs/017_mirror_eco.rst``).
The bound stays, and the miss is the one open item of the release.

5.3 What is closed
------------------

Every target of the specification holds at the ECO's layout. The main ones
are given below, from run 018, beside those of release 1.0 (run 016).

==========================================  ============  ==============  ==============
Target                                      Limit         Run 018 (1.1)   Run 016 (1.0)
==========================================  ============  ==============  ==============
Setup, func, SS, flat                       at least 0    +33.2 ps        +33.4 ps
Hold, FF, flat (func, shift)                at least 0    +8.9, +5.7 ps   +8.9, +5.5 ps
Hold, shift, TT, top                        at least 0    +2.4 ps         +2.0 ps
Throughput                                  11.9 Gpx/s    17.35 Gpx/s     17.35 Gpx/s
Clock insertion, flat                       595 ps        373.6 ps        373.6 ps
Clock skew, flat                            100 ps        31.0 ps         31.0 ps
Port registers from the mean                30 ps         21.0 ps         21.5 ps
SLVT share, top                             32%           4.4%            4.2%
Static IR drop, top (VDD, VSS)              2.0%          1.65%, 1.10%    1.65%, 1.10%
Static IR drop, summed (VDD, VSS)           3%            2.19%, 1.77%    2.19%, 1.77%
Static IR drop, PLL pins                    2%            1.24%, 0.07%    1.24%, 0.07%
Partition utilization                       52%           51.95%          51.95%
DRC, LVS, routing                           clean         clean           clean
==========================================  ============  ==============  ==============

Paths that touch the SRAMs rest on their typical-only views, and power and IR
on the macros' stated power, so those figures are estimates. The project's
own checks on the ECO's top passed 11 of 11: the routed halo, utilization,
channels, SLVT at both levels, the summed drop, the clock tree, flat timing
in both modes, scan shift through all 20 chains with the six new flops on
chain 18, the four-state run of a mirrored sub-field cut by a reset, and all
eighteen bench runs in both simulators. The sign-off excerpts are in
``runs/excerpts_1.1.rst``, and the record of the run in
``runs/018_make_signoff.rst``.

5.4 What is open
----------------

* The nets rerouted by the ECO, 1,976 against its own bound of 1,625, stand
  in ``signoff/pending``, so the ECO's top is not signed off at the release
  bars. One layout of this kind was tried. A mirror at the input of
  ``in_entry_q``, which touches no buffer of the scan chain (about 270 nets
  fewer), and fewer select drivers than repair gives (up to 110 fewer) are
  the next attempts, each with a new RTL patch or ECO and its sign-off.
* The mirror runs can't see the reset value of the mirror flag at the ports,
  since a legal configuration always sets it, do not observe which partition
  a sub-field takes, and replay no mirrored case of the Python model through
  the design.
* Sign-off's bench takes twelve runs, so six 1.0 runs are in the extra bench
  of the ECO's configuration, which counts them for coverage and mutants but
  not at a release. ``make check-bench-mirror`` runs all eighteen runs in
  both simulators.
* With ``--seed 2``, sign-off's second mutant draw, the 1.1 bench catches 24
  of 30 mutants (80%) and 17 of 20 control mutants. Every survivor is in the
  logic of release 1.0.
* The weaknesses of release 1.0 below stand, except that ``make signoff``
  now runs ``make equiv-part-final``.

6. Release 1.0
==============

Release 1.0 holds the RTL of both levels (frozen at commit ``7f253a3``), the
layout of the partition ``ed_part`` and of the top ``allium_ed``, and the
hand-off views that ``make handoff`` writes for chip integration. The
hand-off of each release holds the top's GDS with the partitions merged and
the PLL as a placeholder cell, the top's LEF and its Liberty and SPEF at SS,
TT and FF, both levels' netlists and SDCs, and the partition's and PLL's
views, with a manifest of each file's stage, sign-off run, commit and hash.
The full sign-off reports and the project's flat checks are copied under
``reports/``. As handed off, the final top takes the ``rst_ref_n`` core clear
by one added gate (section 7), and the sections below give the figures of
the top before that change. The routed top of release 1.0 is shown below.

.. figure:: img/allium_ed_routed.png
   :alt: routed top level of release 1.0

   Routed top of release 1.0, run 016

6.1 Release
-----------

The release is made from commit ``67dd112``. Its figures come from run 016,
one ``make signoff`` from a clean checkout of that commit, in which both
levels were built from RTL to GDS at ``THREADS=6`` and judged by the sign-off
command (version 1.6d). The release bars were then applied to the same build
by ``signoff run --release`` at each level. The verdicts are given below.

=============  ==================================  =================================
Level          Sign-off, run 016                   Release bars, same build
=============  ==================================  =================================
``ed_part``    SIGNOFF PASS, 27 checks passed      SIGNOFF PASS with the release bars,
                                                   28 checks passed
``allium_ed``  SIGNOFF PASS, 28 checks passed      SIGNOFF PASS with the release bars,
                                                   29 checks passed
=============  ==================================  =================================

The project's own checks passed 10 of 10 on the same build, and the hand-off
timing check found the top's views within 20 ps of flat timing at every
corner. The commits after ``67dd112`` up to the release change only
documents, records and the set of reports that ``make handoff`` copies into
the hand-off folder.

Sign-off's RTL check of the partition proved 20,949 of its 20,957 compare
points. It left the other eight, the next states of the quantizer's
``s2_within_mid`` and ``s2_within_near`` registers in the four lanes, to 64
random runs of 20,000 cycles, which found no difference. The equivalence proof
of the routed partition against the RTL (``make equiv-part-final``), run on
the build of run 016 after the release, proves the routed netlist equal to the
RTL at its 154 outputs and the 1,132 input pins of its SRAMs, with
``scan_en`` at 0 and the registers not paired one to one. A difference in the
eight registers can therefore reach no output and no SRAM. A
register-by-register proof by the same tool leaves the same eight points
undecided, so they are proved only through what they drive. On a copy of
the netlist whose gate in front of lane 0's ``s2_within_mid`` register was
changed from AO221 to OA221, the target fails at a write-data pin of an
error-row SRAM (``runs/016_make_signoff.rst``). ``make signoff`` runs it
from release 1.1 on.

6.2 What is closed
------------------

Every target of the specification is met in run 016, among them the
following.

==========================================  ============  ====================
Target                                      Limit         Run 016
==========================================  ============  ====================
Setup, func, SS, flat                       at least 0    +33.4 ps
Hold, FF, flat (func, shift)                at least 0    +8.9 ps, +5.5 ps
Throughput                                  11.9 Gpx/s    17.35 Gpx/s
Clock insertion, flat                       595 ps        373.6 ps
Clock skew, flat                            100 ps        31.0 ps
Static IR drop, top (VDD, VSS)              2.0%          1.65%, 1.10%
Static IR drop, summed (VDD, VSS)           3%            2.19%, 1.77%
Static IR drop, PLL pins                    2%            1.24%, 0.07%
Partition utilization                       52%           51.95%
DRC, LVS, routing                           clean         clean
==========================================  ============  ====================

Paths that touch the SRAMs rest on their typical-only views, and power and IR
on the macros' stated power, so those figures are estimates. The full table
of targets of releases 1.2 and 1.1.1 is in section 3.3, and the sign-off
excerpts of release 1.0 are in ``runs/excerpts.rst``.

The changes since the first complete sign-off (run 014) are these. The top's
VSS drop fell from 2.86% to 1.10% once every bump centre lay on an M8 strap
of its own rail and both bump arrays were set from the die's centre (runs
015 and 016). The static drop maps of run 016 are
``doc/img/allium_ed_ir_vdd_run016.png`` and
``doc/img/allium_ed_ir_vss_run016.png``, and those of runs 014, before the
top's grid was mended, and 015 are beside them. The partition's nine
development checks are back as bound
testbench checkers. The formal proofs of two surviving mutants are kept. The
hand-off views, partition budgets, integration notes and placed-cell report
were added.

6.3 What is open
----------------

Nothing is open in sign-off, and ``signoff/pending`` is empty. These
weaknesses are known.

* Shift-mode hold at the typical corner is +2.0 ps at the top, and the stream
  port registers lie within 21.5 ps of their mean arrival against sign-off's
  30 ps. Both pass and are kept.
* Four mutants of the top's draw survive. Each is shown to change no output,
  and two are proved equivalent by ``make formal-mutants``, which is not part
  of CI.
* The partition checkers run in the project's own bench runs and the unit
  testbench, not in sign-off's bench, which may not reach inside the design.
* The PLL is a behavioural model with an abstract and timing views. Its own
  layout must replace the placeholder cell ``ed_pll`` in the top's GDS, as the
  Allium-ED Integration Notes, section 10, describe.
* The die places 139,362 standard cells, taps and fill aside, against the
  statement of work's estimate of about 117,000, and the top 23,272
  synthesized cells against the plan's 13,000.
* The eight quantizer registers that sign-off's RTL check leaves to random
  runs are proved only through the outputs and SRAM pins they reach, by
  ``make equiv-part-final``, which neither ``make signoff`` nor CI runs.
* Neither level has spare cells, and every free site holds plain fill, so any
  later metal-only change needs new base layers as well.


7. The rst_ref_n core clear of releases 1.0 to 1.2.1
====================================================

In releases 1.0 to 1.2.1, as they are handed off, ``rst_ref_n`` clears the
core reset synchronizer at once, as ``rst_core_n`` does. The stream ports
close as soon as it falls, also between ``ref_clk`` edges and in test mode,
and open again 66 to 74 core cycles after the later release. The frozen RTL
of each release stays as committed, and the change is an ECO on its final
top (Allium-ED Specification, section 19):

* Release 1.0: one AND2 beside the clear gate, in a gap of the fill.
* Release 1.1.1: the mirror ECO of section 4.2, made on the mended 1.0 top.
* Release 1.2: metal-only, on one AO22 spare beside the PLL.
* Release 1.2.1: the interlock ECO of section 2.2, made on the mended 1.2
  top.

The path from ``rst_ref_n`` to the synchronizer takes the one-period bound
of ``rst_core_n`` in both modes (``constraints/ref_reset``). The bench of
each release gains the two ``rst_ref_n`` runs of release 1.3, in mid-traffic
and between clock edges, on the PLL clock (``reset_ref_ports``) and on
``test_clk`` (``reset_ref_test_mode``), in sign-off's extra bench. Both fail
on each release's sources without the change, in both simulators
(``make reset-faults`` and ``make r12-reset-faults``).

7.1 Release
-----------

Each mended top was signed off with ``--record`` in run 034 on the sources
of commit ``1ad3223``. The partitions are those of releases 1.0 and 1.2 and
were not signed off again. The verdicts are given below.

========  =======================  ================================  ==================================
Release   Configuration            Sign-off, run 034                 Open items
========  =======================  ================================  ==================================
1.0       ``allium_ed_reset``      SIGNOFF PASS, 30 checks passed    none
1.1.1     ``allium_ed_mirror``     SIGNOFF PASS, 30 checks passed    none
1.2       ``allium_ed_r12_reset``  SIGNOFF OPEN, 27 checks passed    1.2's power and levels, frozen M1
1.2.1     ``allium_ed_r121``       SIGNOFF OPEN, 28 checks passed    frozen M1, levels
========  =======================  ================================  ==================================

The release bars were then applied to the same build by ``signoff run
--release`` at the two tops that have no open item: ``allium_ed_reset`` and
``allium_ed_mirror`` gave SIGNOFF PASS with 31 checks each. The 1.2 and
1.2.1 tops were not run at the release bars, where their pending items
fail, as they did before the change (sections 2.1 and 3.1).

7.2 What is closed
------------------

The ECOs' own figures, which sign-off's frozen and goals checks judge, are
given below.

======================================  ==============  ==============  ==============  ==============
Figure                                  1.0             1.1.1           1.2             1.2.1
======================================  ==============  ==============  ==============  ==============
start                                   final 1.0 top   mended 1.0,     final 1.2 top   mended 1.2 top
                                                        before fill
cells added (bound)                     1 (1)           661 (838)       0 (0)           0 (0)
nets rerouted (bound)                   3 (8)           1,468 (1,625)   4 (8)           58 (200)
start cells moved, resized, removed     none            none            none            none
layers kept                             placement       placement       base layers,    base layers,
                                                                        M6, V6, M7      M6, V6, M7
======================================  ==============  ==============  ==============  ==============

The main figures of the four tops in sign-off are given below, beside those
of the tops without the change (runs 016, 021, 025 and 027). Power and IR
rest on the macros' stated power and the SRAMs' typical-only views, so they
are estimates.

======================  ==================  ==================  ==================  ==================
Figure                  1.0                 1.1.1               1.2                 1.2.1
======================  ==================  ==================  ==================  ==================
setup WNS, SS           +35.6 ps (+35.6)    +31.2 ps (+26.7)    +41.6 ps (+41.6)    +37.9 ps (+37.9)
hold WNS                +1.6 ps (+2.0)      +1.9 ps (+2.3)      +7.4 ps (+7.4)      +7.4 ps (+7.4)
power, workload         149.52 mW (149.52)  149.63 mW (149.63)  147.90 mW (147.90)  147.91 mW (147.91)
IR drop, top            1.65%               1.65%               1.66%               1.66%
port registers          22.0 ps             21.7 ps             21.3 ps             21.3 ps
mutants caught          86.7%               90.0%               90.0%               90.0%
======================  ==================  ==================  ==================  ==================

The worst hold of 1.0 and 1.1.1 stays on the same path, from ``pll_cfg[2]``
to its strap register in the shift mode at TT, and is 0.35 and 0.45 ps
lower than before. The route of the reference tree's first net
(``clknet_0__07760_``), which leads to the strap registers, is unchanged,
but the rerouted ``rst_ref_n`` net and the new clear net run beside it at
the clear gate, and its capacitance rises from 6.77 to 7.00 fF at TT. The
strap registers' clock then comes 0.2 ps later and the data 0.1 ps
earlier (sign-off's hold report at TT in the shift mode, runs 033 and 034).
The mirror
ECO's repair came out differently on the mended start, with setup 4.5 ps
better. In the ECO stage's own timing report, the path from ``rst_ref_n``
to the synchronizer has +608.9 ps of recovery slack at SS against its
one-period bound on the 1.0 top.

The project's checks ran on each mended top with its own sign-off: 11 of 11
for 1.0 (``make reset-checks``) and 1.1.1 (``make mirror-checks``),
12 of 12 for 1.2 (``make r12-reset-checks``) and 13 of 13 for 1.2.1
(``make r12-r121-checks``). Flat timing of both levels is given below in ps.

=======================  ======  ======  ======  ======
Flat check               1.0     1.1.1   1.2     1.2.1
=======================  ======  ======  ======  ======
setup, func, SS          +33.4   +31.2   +39.7   +37.9
hold, func, SS           +24.3   +24.3   +22.1   +22.1
hold, func, FF           +8.8    +8.8    +7.4    +7.4
hold, shift, SS          +5.9    +6.3    +22.1   +22.1
hold, shift, FF          +5.2    +5.3    +7.4    +7.4
=======================  ======  ======  ======  ======

The hand-off views of each release were written again, and their hashes are
committed in ``runs/034_handoff_1.0.sha256``, ``runs/034_handoff_1.1.1.sha256``,
``runs/034_handoff_1.2.sha256`` and ``runs/034_handoff_1.2.1.sha256``. The
top's GDS, netlist, timing views, parasitics and constraints change, and the
top's LEF and every view of the partitions and the PLL keep the hashes of
runs 021 and 025. The stream-port timing of the views lies within the
+/-20 ps of flat timing (1.1.1 -9.6 to +15.6 ps, 1.2 -8.0 to +15.3 ps, 1.2.1 -8.0 to
+15.3 ps), and 1.2.1's 18 kept files equal 1.2's.

7.3 What is open
----------------

* Sign-off's frozen check files each new VIA12 under M1 (3 new and 1 gone
  for 1.2, 56 for 1.2.1), where the changed nets land on the spares' M1
  pins. The merged M1 mask of each top equals the one before
  (``make r12-check-reset-masks``, ``make r12-check-masks-r121``), and the
  items stay open with a reason starting 'tool:' in ``signoff/pending``.
* Release 1.2's power items stand (section 3.4), and so do the levels
  items of both 1.2 tops, since they rest on the 1.2 partition.
* The mended bench expects the ports to close at once when ``rst_ref_n``
  falls, so it fails ``reset_ref`` and ``reset_both`` (and, in 1.2.1,
  ``interlock_reset``) on sources without the change, as it should, and
  can't be run on the frozen releases.
* The two tops of 1.0 and 1.2 without the change are the ECOs' starts and
  are matched with the hashes of their releases, but they are not signed
  off again by ``make signoff`` (``make signoff-top`` and
  ``make r12-signoff-top`` still do so, last in run 033).
* ``make signoff`` of every release ran once since the change (run 035,
  on the build of runs 033 and 034, with no layout stage run) and repeated
  each verdict, figure and hand-off hash of run 034. It is not clean: the
  1.2 and 1.2.1 tops were judged again after their partition's report had
  been written (``runs/035_make_signoff.rst``). No such run from an empty
  build folder has been made.
