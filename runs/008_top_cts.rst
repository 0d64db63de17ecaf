..
   ----------------------------------------------------------------------------
   008_top_cts.rst - clock trunk and tap trees of the top
   ----------------------------------------------------------------------------

=====================================
Run 008: top clock trunk and taps
=====================================

The top's clock is built as the plan's clock tree section lays it out, on
the placement of run 002 redone with the routed partition views. The
figures below are those of the final build, with the partition at 52%
(partition 127.332 x 172.53 um, die 334.692 x 357.48 um).

Structure
=========

The test-clock mux (``u_clk_rst.u_core_mux.u_mux``, an AO22) is placed on the
first row north of the halo, over CLK_OUT's opening, and a BUFx16f beside it
drives the trunk up the spine to the die's centre (167.3, 178.8 um). There
four BUFx12f start the branches: north and south to a BUFx12f on the spine
side of each partition's clock pin (at the middle of its pin edge), east and
west through the channel. The top's 7,111 registers are shared out by place
among five taps, each a BUFx12f on its branch: the two channel ends, the
spine south of the centre, and the spine north of it in two bands, the upper
one holding the ingress registers. The tree builder then builds only below
the taps and below the reference mux (``clock_tree_synthesis -clk_nets``).

The trunk, branch and tap nets carry the rule ``clock_trunk`` and route on
M6 and M7 (``set_routing_layers -clock``). The rule doubles the spacing and
keeps the least width: twice the least width, 64 nm, is in neither the
technology LEF's width table nor the kit's deck (M6.W.3 and M7.W.3 forbid
even multiples of 32 nm), and the next legal width, 160 nm, was tried first
and dropped in run 011, because sign-off extracts it as a wire of the least
width.

The partitions' registers arrive at their pin's arrival plus the clock tree
path of the partition's timing view (140 to 167 ps at the slow corner). The
taps are balanced to the mean of that: delay buffers go in ahead of a tap
while each one brings its registers' mean arrival nearer. The reference
tree gets the same treatment against the core tree, counted from each mux:
in test mode both trees run on test_clk, and the first top chain crosses
between them. The reference mux stands beside the core mux on the same
test_clk net (run 013), so that both trees start together in test mode.
Without the balance, shift hold from the strap registers into the core
failed by 58 ps.

``clk_core_out`` is driven by its port buffer from the ingress tree, one
level above the registers, next to the north edge.

Results
=======

Figures at the slow corner with the 5% late derate, from the extracted
final layout of the build signed off in run 013:

==================================  =====================  ========
Figure                              Value                  Budget
==================================  =====================  ========
PLL output to partition clock pin   185.5 to 193.3 ps      260 ps
Partition registers                 326.0 to 363.0 ps
Top registers (min / mean / max)    340.2 / 349.4 / 360.5
PLL output to any register          363.0 ps               595 ps
Skew over all registers, flat       36.9 ps                100 ps
Port registers from the top's mean  +11.1 ps               30 ps
clk_core_out from the top's mean    +0.6 ps
Delay buffers (taps, reference)     15, 10
==================================  =====================  ========

At the fast corner (early arrivals) the insertion is 214.3 ps and the flat
skew 38.5 ps. The balance is struck on placement estimates, which read the
taps' mean arrivals 6 to 20 ps later than extraction (the ingress tap, at
the end of the longest branch, most) and the partition pins 14 ps later.
After extraction the taps' means lie within 19 ps of each other.

Hold repair after the tree added 2,853 buffers, nearly all on the ingress
data inputs: their minimum input delay of 0 is counted from the mean
arrival, with the 5% early and late derates apart on a 185 ps tree at the
fast corner.
