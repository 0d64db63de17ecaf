.. ----------------------------------------------------------------------------
.. integration.rst - notes for placing Allium-ED in a chip
.. ----------------------------------------------------------------------------

=============================
Allium-ED Integration Notes
=============================

Allium-ED is delivered as a hard macro of 334.7 x 357.5 um with its own
PLL. It needs a 50 MHz reference, two resets, twelve strap inputs held at
12'h8AD, a core supply pair and a separate PLL supply pair. The port list and
the stream protocols are given in the interface specification. Figures marked
as open below are to be filled from the first routed run.


1. Clocks
=========

The PLL multiplies the 50 MHz ``ref_clk`` by 45/2 to 1.125 GHz. The core clock
is driven out on ``clk_core_out``, and the source of both ingress streams and
the sink of both egress streams must be clocked from it. The two eyes share
that clock. ``ref_clk`` is asynchronous to the core and only feeds the PLL and
the strap registers. ``test_clk`` (100 MHz) replaces both functional clocks in
test mode, and ``clk_core_out`` then carries ``test_clk``.

``clk_core_out`` stops low while the PLL is not locked, so a neighbour that
uses it must tolerate a stopped clock during reset and relock.


2. Resets
=========

Both resets are active low and asserted asynchronously. The minimum lengths
are 20 ns for ``rst_ref_n`` and 5 ns for ``rst_core_n``. At power-up the
following order is used:

1. Hold both resets low and ``test_mode`` at its final value, with ``ref_clk``
   running and ``pll_cfg`` at 12'h8AD.
2. Release ``rst_ref_n``. LOCK follows about 35 ``ref_clk`` cycles (0.7 us)
   later.
3. Release ``rst_core_n`` at any time. The stream ports open 66 to 74 core
   cycles after the later of LOCK and ``rst_core_n``.
4. Send a configuration beat on each eye before the first sample segment.

``rst_core_n`` alone restarts the encoder without touching the PLL.
``rst_ref_n`` alone also resets the core, because the PLL unlocks. A change
of ``pll_cfg`` unlocks the PLL and resets the core in the same way.


3. Straps
=========

``pll_cfg`` is registered on ``ref_clk``. The mission value 12'h8AD selects
N = 45, M = 2 and enable. The straps should be tied, because any change
unlocks the PLL and resets the core. The value 0 disables the PLL.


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

The measured insertion delay of ``clk_core_out`` and the clock-to-output time
of the egress ports are open, to be filled from the first routed run.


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


6. Supplies and bumps
=====================

The core rails VDD and VSS (0.7 V) are M9 supply pins, each 16 um long on
a 2 um M9 strap, in two separate arrays at a 50 um pitch with the rails interleaved about
35 um apart. The PLL has its own pair ``VDD_PLL`` and ``VSS_PLL`` (0.7 V,
6 mA), fed by two dedicated bumps directly above the PLL at the spine's south
end. The PLL supply must not be joined to the core rails on the die.

The static drop allowed in the block is 3% of each core rail and 2% at the PLL
supply pins. The measured drops and the core power of the workload are open,
to be filled from the first routed run.


7. PLL keep-out
===============

The PLL (40 x 40 um) sits on the south edge at the middle of the die, with a
10 um halo on its three inner sides. The halo is clear of cells and of every
signal wire on M1 to M7 except the dead-end openings to the PLL's own pins. No
core supply strap on M7 to M9 crosses the PLL or its halo. Chip-level routing
above the block should keep the same keep-out over the PLL.
