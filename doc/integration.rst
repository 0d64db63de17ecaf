.. ----------------------------------------------------------------------------
.. integration.rst - notes for placing Allium-ED in a chip
.. ----------------------------------------------------------------------------

=============================
Allium-ED Integration Notes
=============================

Allium-ED is delivered as a hard macro of 334.7 x 357.5 um with its own
PLL. It needs a 50 MHz reference, two resets, twelve strap inputs held at
12'h8AD (12'h8B2 in release 1.3), a core supply pair and a separate PLL
supply pair. The port list and the stream protocols are given in the
interface specification. The measured figures below come from the clean
sign-off build of both levels (run 016) and are included from tables that
the project's generators write from that build's layout, sign-off reports
and checks. Each generated table names its
run, and all of them are to be written again (``make docs``) after the next
sign-off run. Release 1.1.1 (run 021), like release 1.1, changes only the
top's logic around the code buffers and the egress port registers. Its
hand-off views are written by ``make handoff`` into ``build/handoff_1.1.1``,
and those of release 1.0 by ``make handoff RELEASE=1.0`` into
``build/handoff``. The figures of run 016 given here hold for release 1.1.1
within the differences that section 8 and the release notes give.

Release 1.2 has the function, ports, protocols, straps, resets and supplies
of release 1.1.1 on new base layers. Its die is 333.2 x 357.5 um, 1.52 um
narrower, so its hand-off LEF differs from release 1.1.1's and it is not a
drop-in replacement in a floorplan made for 1.1.1. The pins keep their edges
and order, and the bump arrays their pitch and their symmetry about the die's
centre lines, so pins and bumps move along x only: those of the spine and
the bumps by 0.72 to 0.80 um, on their grids, and those on the east edge by
1.51 um (run 024).
``make handoff`` writes its views into ``build/r12/handoff_1.2``. Its own
tables of bumps, pins, supplies, stream timing and scan chains are in
``doc/generated/r12/``, from run 024, and each level of it carries 32 groups
of spare gates for metal-only changes (Allium-ED Specification, section
16.4).

Release 1.2.1 is a drop-in replacement for release 1.2. It changes the top's
metal and vias only, on the spares of release 1.2, so its outline, pins, pin
order, bumps, abstract (``allium_ed.lef``), constraints, partition and PLL
views are those of release 1.2 with equal hashes, and a floorplan or power
plan made for 1.2 takes it unchanged. Its one change of function is the tag
interlock of section 12. ``make handoff`` writes its views into
``build/r12/handoff_1.2.1``, and ``make handoff RELEASE=1.2`` those of
release 1.2.

Release 1.3 runs the function of release 1.2.1 at 1.25 GHz on the outline,
pins and abstract of release 1.2, with the straps tied to 12'h8B2 in place
of 12'h8AD.
Section 13 gives what changes for the chip.


1. Clocks
=========

The PLL multiplies the 50 MHz ``ref_clk`` by 45/2 to 1.125 GHz, and in release
1.3 by 50/2 to 1.25 GHz (section 3). The core clock is driven out on
``clk_core_out``, and the source of both ingress streams and the sink of both
egress streams must be clocked from it. The two eyes share that clock.
``ref_clk`` is asynchronous to the core and only feeds the PLL and the strap
registers. ``test_clk`` (100 MHz) replaces both functional clocks in test
mode, and ``clk_core_out`` then carries ``test_clk``.

``clk_core_out`` is tapped from the core clock tree so that its edge at the
pin coincides with the mean clock arrival at the block's port registers. The
stream budgets of section 4 are taken against that edge, so a neighbour that
clocks its stream registers from ``clk_core_out`` sees the budgets directly,
without a correction for the block's insertion delay.

``clk_core_out`` stops low while the PLL is not locked, so a neighbour that
uses it must tolerate a stopped clock during reset and relock.


2. Resets
=========

Both resets are active low and asserted asynchronously. The minimum lengths
are 20 ns for ``rst_ref_n`` and 5 ns for ``rst_core_n``. At power-up the
following order is used:

1. Hold both resets low and ``test_mode`` at its final value, with ``ref_clk``
   running and ``pll_cfg`` at its tied value (section 3).
2. Release ``rst_ref_n``. LOCK follows about 35 ``ref_clk`` cycles (0.7 us)
   later, and ``clk_core_out`` starts with it.
3. Release ``rst_core_n`` at any time. The stream ports open 66 to 74 core
   cycles after the later of LOCK and ``rst_core_n``.
4. Send a configuration beat on each eye before the first sample segment.

``rst_core_n`` alone restarts the encoder without touching the PLL.
``rst_ref_n`` alone resets the core at once, as ``rst_core_n`` does, and at
the next ``ref_clk`` edge it also resets the straps, so the PLL unlocks and
locks again after release. A change of ``pll_cfg`` unlocks the PLL and
resets the core when it is registered (section 3). In every case
``s_axis_*_tready`` and ``m_axis_*_tvalid`` fall as soon as the core is
reset, even while the clock is stopped, and stay low until the ports open
again. The interface specification (section 5) gives the effect of each
reset on data in flight.

3. Straps
=========

``pll_cfg`` is registered on ``ref_clk`` and should be tied, because a change
acts as a reset and the PLL then locks again at the new period (interface
specification, section 5.1). The value 0 disables the PLL.
The strap inputs are timed against ``ref_clk`` with an input delay of 4 ns of
its 20 ns period. The value to tie for each release is given below, with the
fields of the Allium-ED Specification, section 7.2, and the core clock that
the 50 MHz reference then gives.

=============  ===========  ======================  ======================
Releases       ``pll_cfg``  Fields                  Core clock
=============  ===========  ======================  ======================
1.0 to 1.2.1   12'h8AD      enable, M = 2, N = 45   1.125 GHz (0.8888 ns)
1.3            12'h8B2      enable, M = 2, N = 50   1.25 GHz (0.800 ns)
=============  ===========  ======================  ======================

Releases 1.0 to 1.2.1 are signed off at 0.8888 ns only, so they must not be
tied to 12'h8B2. A chip that keeps release 1.2's ties runs release 1.3 at
1.125 GHz, which is below the need of the three-sub-frame display mode:
3840 x 2160 pixels x 3 colors x 3 sub-frames x 120 Hz x 2 eyes =
17.92 Gpx/s. At release 1.2.1's 15.42 pixels per cycle, 1.125 GHz gives
17.35 Gpx/s and 1.25 GHz gives 19.28 Gpx/s.


4. Stream timing
================

The stream budgets are taken against the core clock edge that
``clk_core_out`` presents at its pin. The neighbours' share of each cycle is
given below.

==============  ===============================================  ==============
Stream          Neighbour's budget                               Minimum delay
==============  ===============================================  ==============
``s_axis_*``    inputs valid at most 400 ps after the edge       0 ps
``m_axis_*``    outputs needed 480 ps before the next edge       0 ps
==============  ===============================================  ==============

.. include:: generated/streams.rst

Every stream port of release 1.0 met its budget in run 016 with the setup
and hold slack given above. Release 1.3 keeps the budgets in picoseconds, so
at its 0.800 ns period 375.0 and 295.0 ps are left to the block. Its figures
are given below.

.. include:: generated/r13/streams.rst

Every stream port of release 1.3 met its budget in run 032. The clock-to-output time that a sink sees is the time used by
the ``m_axis_*`` outputs, counted from the edge at ``clk_core_out``.

The block's own timing views (``allium_ed_ss.lib``, ``_tt`` and ``_ff`` of the
hand-off) model the core clock at an internal pin, ``clk_core_pll``, on which
the chip creates the clock, and ``clk_core_out`` follows it through a model
arc. The views are written for the functional mode only. Their stream-port
arcs are compared with flat timing of the routed layout by
``make check-handoff-timing``, which requires them to agree within 20 ps at
each corner once flat timing's clock reconvergence credit is left out. That
credit, which a view cannot hold, makes the views pessimistic by a further
7 to 49 ps, most at the slow corner. The ``s_axis_*_tlast`` inputs have no
load inside the block and are untimed.


5. Pins
=======

The pin sides are given below. The exact order on each side is written by
the floorplan script from the port registers, and the LEF of the routed run
is the reference.

==========================================================  ===============================
Pins                                                        Side
==========================================================  ===============================
``s_axis_l_*``, ``s_axis_r_*``, ``clk_core_out``            north, over the spine
``m_axis_l_*``                                              west, at the channel mouth
``m_axis_r_*``                                              east, at the channel mouth
``ref_clk``, ``test_clk``, resets, ``pll_cfg``, scan, mode  south, beside the PLL halo
==========================================================  ===============================

.. include:: generated/pins.rst

The north and south pins are on M5. The egress pins alternate between M4 and
M6, so that all pins of an eye fit the 12 um channel mouth.

Releases 1.2, 1.2.1 and 1.3 share a new outline and its pins, which are
given below for release 1.3.

.. include:: generated/r13/pins.rst


6. Supplies and bumps
=====================

The core rails VDD and VSS (0.7 V) each have their own array of bumps. Each
bump is an M9 supply pin on its rail's M9 strap, because the kit allows no M9
shape wider than 2 um, and no core bump lies over the PLL or its halo. The
PLL has its own pair ``VDD_PLL`` and ``VSS_PLL`` (0.7 V, 6 mA), fed by
dedicated bumps directly above the PLL at the spine's south end. The PLL
supply must not be joined to the core rails on the die.

The bump map of the routed run is shown below, with the bumps coloured by
rail over the partitions, the PLL and its halo.

.. figure:: img/bump_map.png
   :alt: die outline with the partitions, the PLL and its halo, and the bumps of each rail

   Bumps of each rail over the die

.. include:: generated/bumps.rst

The supplies and currents follow from the power of the workload run in the
top's sign-off.

.. include:: generated/supplies.rst

The static drop allowed in the block is 3% of each core rail, summed over the
partition and the top, and 2% at the PLL supply pins. In run 016 the top
drops 1.65% on VDD (worst at ``u_part_nw``) and 1.10% on VSS (at
``u_part_se``) against its 2% share, and the sums with the partition are
2.19% and 1.77%. The PLL pins drop 1.24% and 0.07%. Sign-off feeds each bump
at its centre, and the centre of every bump lies on an M8 strap of its own
rail. A chip that feeds the bumps through a package with resistance of its
own must add that drop.

Release 1.3 keeps the bumps of release 1.2 on its outline, and draws the
power of its workload run at 1.25 GHz. Its bumps and supplies are given
below. The sums of partition and top drop are 2.21% on VDD and 1.71% on VSS
in run 032.

.. include:: generated/r13/bumps.rst

.. include:: generated/r13/supplies.rst


7. PLL keep-out
===============

The PLL (40 x 40 um) sits on the south edge at the middle of the die, with a
10 um halo on its three inner sides. The halo is clear of cells and of every
signal wire on M1 to M7 except the dead-end openings to the PLL's own pins. No
core supply strap on M7 to M9 crosses the PLL or its halo, and no core bump
lies over them. Chip-level routing above the block should keep the same
keep-out over the PLL and its halo, and should reach the PLL's two bumps
only with the PLL's own supply.

The routed halo check of run 016 found no cell, no foreign wire and no core
supply shape in the halo, as the sign-off excerpts record.


8. Test access
==============

Test mode is entered with ``test_mode`` high, set while both resets are
asserted and held for the whole test. Both clock muxes then pass ``test_clk``
to every scan flop, and ``clk_core_out`` carries ``test_clk``. With
``scan_en`` high every scan flop takes its scan input, and the clock gates
are held open. The chains are stitched in the layout, so they exist in the
netlists only, and ``scan_out`` is low in an RTL simulation.

In the shift mode ``scan_in`` may change up to 3 ns after the ``test_clk``
edge at the block's registers, and ``scan_out`` must be captured at most
3 ns before the next one. The minimum delay on both is 0. Only the shift mode
has constraints of its own and was signed off. Capture cycles, with
``scan_en`` low, were not timed as a mode of their own.

.. include:: generated/scan_chains.rst

The chains were shifted through in a simulation of the final netlists of both
levels, the partitions' chains through all four placed partitions. The
inverting chains must be taken into account by the pattern generator.

The table holds for release 1.0. The mirror ECO adds its six scan flops to
chain 18, each just ahead of the register whose load enable it copies, so
the chains of release 1.1.1 are those given below. The longest chain keeps
1789 flops.

.. include:: generated/scan_chains_1.1.1.rst

Release 1.2 walks every chain again by clock leaf after the clock tree, and
the top's chains keep the reference registers as one run in the middle of
chain 16. Its chains are those given below.

.. include:: generated/r12/scan_chains.rst

Release 1.3 is stitched as release 1.2, and its chains in run 032 are those
given above.


9. Figures that are estimates
=============================

The SRAMs of the kit have a typical timing view only, and the PLL is an
abstract with views written by the project, so several figures rest on
stated values rather than characterised ones. They are listed below.

===================================  ================================================
Figure                               Rests on
===================================  ================================================
setup and hold of SRAM paths         the SRAMs' typical views, derated by 10%
power of each rail and its current   3.0 mW for each 256x128 and 1.5 mW for each
                                     64x64 SRAM, and 4.2 mW for the PLL, as the
                                     specification states them
static IR drop of every rail         the same power figures, and ideal supplies at
                                     the bumps
PLL pin timing and ``LOCK`` time     the project's own PLL views and model
===================================  ================================================

Dynamic drop was not analysed, and no current limit was checked at the
bumps. The current per bump given in section 6 is the rail's average.


10. What the PLL layout must provide
====================================

The top was built and signed off with an abstract of the PLL, and the PLL's
own layout must match it.

.. include:: generated/pll_pins.rst

The layout must keep every shape of M1 to M4 and M6 inside the abstract's
obstruction of the whole footprint. On M5 it must leave free the gaps that
the abstract keeps beside each signal pin, because the top's wires reach the
pins through those gaps and the halo's openings. On M7 it may use only the
area that the abstract blocks and its two supply stripes, and M8 and M9 must
stay empty, because the top's PLL supply grid runs there and drops onto the
stripes. The PLL draws 6 mA from ``VDD_PLL`` and ``VSS_PLL`` and must accept
a 2% static drop at its supply pins. Its clock and lock behaviour is the one
of the Allium-ED Specification, section 7.2, and its ``CLK_OUT`` must be
stopped low while LOCK is low.


11. Mirror flag (new in release 1.1)
====================================

Release 1.1 defines bit 13 of a configuration beat's tdata as the mirror flag
M of its eye (Allium-ED Interface Specification, section 2.2). With M = 0 the
codes leave as in release 1.0. With M = 1 each row leaves mirrored, its
segments in decreasing column with their codes reversed, and tlast comes on
column 0 of the last row. M is set only by a legal configuration, so after a
core reset it takes effect from the next one. Release 1.0 ignored bit 13, so
a source written for release 1.0 that sets it must clear it. Bits 14 and 15
stay ignored. The port list and the pins are unchanged. Release 1.1.1 has
exactly the function of release 1.1.


12. Tag interlock (new in release 1.2.1)
========================================

In release 1.2.1 a first segment whose tag is still carried by a sub-field
that one of its eye's partitions holds waits at the ingress until that
sub-field's tlast segment has been transferred on ``m_axis`` (Allium-ED
Interface Specification, section 2.3, rule 2). The code segments of two
sub-fields with one tag then never interleave on an eye's ``m_axis``, so a
sink may key on the tag alone. A source that rotates two or more tags over
sub-fields that finish in the order they opened never sees the new wait.
The ports, the configuration and every other rule are those of release 1.2.

12.1 Masks to be made again
---------------------------

Release 1.2.1 reuses the base layers of release 1.2, so wafers held before
the first metal take it. A layer-by-layer XOR of the two releases' merged top
GDS (``make r12-check-masks-r121``, run 027) gives the masks below.

=============================  ===============================================
Masks                          Layers
=============================  ===============================================
made again                     V1, M2, V2, M3, V3, M4, V4, M5
kept                           every base layer, M1, V5, M6, V6, M7, V7, M8,
                               V8, M9
=============================  ===============================================

The partition's GDS is that of release 1.2, and so are its masks.


13. 1.25 GHz speed grade (new in release 1.3)
=============================================

Release 1.3 has the function of release 1.2.1 and runs its core clock at
1.25 GHz (0.800 ns), with ``pll_cfg`` tied to 12'h8B2 (section 3). It keeps
release 1.2's outline, pins, pin order, bump arrays and abstract: the top's
LEF has the size of release 1.2's and every one of its pins, so a floorplan
made for release 1.2 or 1.2.1 takes it. The ports, protocols and supply pins
are those of release 1.2.1, and the resets are those of section 2. The
Allium-ED Specification,
section 18, gives the speed grade and its estimate. The stream budgets of
section 4 stay as they are in picoseconds, so the neighbour's share of a
cycle is unchanged and the block's own share is 88.8 ps shorter. The views
and ties that change are given below.

==========================  ====================================================
Item                        Change in release 1.3
==========================  ====================================================
``pll_cfg`` ties            12'h8B2 in place of 12'h8AD
Timing views                the constraints with the core clock at 0.800 ns,
                            and the Liberty and SPEF of the new layout at SS,
                            TT and FF
Netlists                    new, from the layout of release 1.3
GDS                         new, with new base layers
==========================  ====================================================

Release 1.3 was signed off in run 032, on the layouts that ``make signoff``
rebuilt and judged at the release bars. The figures that concern the chip
are given below. Power and IR rest on the SRAMs' and the PLL's stated power,
so they are estimates.

=========================================  =====================================
Figure                                     Release 1.3, run 032
=========================================  =====================================
core clock                                 0.800 ns from 12'h8B2
setup WNS at SS, flat across both levels   +7.9 ps, at ``s_axis_r_tdata[1]``
hold WNS, flat, SS, TT and FF, both modes  +7.4 ps, at FF
clock insertion and skew, flat             387.9 ps and 41.2 ps
``clk_core_out`` after the PLL output      345.2 ps at SS, 184.8 ps at FF
stream port registers from their mean      24.6 ps
block power, workload at TT                155.1 mW, 215.7 mA on ``VDD``
static IR, partition and top summed        2.21% on ``VDD``, 1.71% on ``VSS``
=========================================  =====================================


14. Weaknesses
==============

In releases 1.0 and 1.1.1 neither level has spare cells, and every free site
of both holds plain fill. A later change of those releases that should touch
the metal layers only therefore needs new base layers as well. Releases 1.2
and 1.2.1 carry 32 groups of spare gates at each level, but no spare flops.
