..
   ----------------------------------------------------------------------------
   022_measure_r12.rst - power classes and hold gap of release 1.1.1
   ----------------------------------------------------------------------------

==========================================================
Run 022: power by cell class and hold gap of release 1.1.1
==========================================================

Before release 1.2 was laid out, the build of run 021 was measured without
being changed: sign-off's per-instance workload power grouped by cell class
(``make power-classes``) and the hold slack of every endpoint in three views,
the repair's own estimate on global routes, each level's sign-off and flat
extracted timing of the die (``make hold-gap``). The sessions ran at
4 threads and took about 20 minutes.

Power by class
==============

The classes add up to sign-off's power table in internal, switching and
leakage power, and the flops equal its sequential figure. The partition's
figures are for one copy.

=================================  ===============  ===============
Class                              ed_part          allium_ed 1.1.1
                                   cells, mW        cells, mW
=================================  ===============  ===============
clock tree, muxes, gates, links    275, 2.245       279, 3.890
flops                              6,557, 6.740     7,131, 9.228
hold, scan input                   1,178, 0.050     150, 0.008
hold, flop data input              334, 0.045       90, 0.003
hold, SRAM input                   380, 0.150       none
hold, ingress data path            none             3,516, 0.993
hold, logic                        480, 0.058       42, 0.002
slew and setup repair              2,232, 0.513     9,354, 5.404
port buffers                       451, 0.196       745, 0.411
logic, ties, ECO and macro pins    13,710, 2.837    16,311, 2.152
total                              25,597, 12.834   37,618, 22.091
=================================  ===============  ===============

The partition's hold repair already used ``HB1xp67`` to ``HB3xp67``. The
top's used ``BUFx2`` (1,917) and ``BUFx4`` (1,868), because its dont_use list
takes out every ``xp`` cell. The top's 6,005 ``load_slew`` buffers take
3.74 mW, and its route stage log shows 5,579 of them put in on global routes
for "net(s) into or over blocks that need sharper edges", where no slew or
capacitance limit was broken.

Hold gap
========

The re-estimate from the saved global routes gives 10.05 ps worst hold at the
partition and 10.40 ps at the top, against 10.06 and 10.33 ps in the route
stage's reports. The worst slacks of the three views, in ps, are given below
for the 1.1.1 top.

======  ======  ========  ========  =========  =======  =======  ========
Mode    Corner  Part est  Part s/o  Part flat  Top est  Top s/o  Top flat
======  ======  ========  ========  =========  =======  =======  ========
func    FF      10.05     9.61      9.61       10.40    8.86     8.86
func    TT      15.46     15.11     15.11      17.97    17.13    17.13
shift   FF      10.05     9.61      10.19      9.09     6.43     5.64
shift   TT      15.46     15.11     15.11      6.30     2.33     4.29
======  ======  ========  ========  =========  =======  =======  ========

Endpoint by endpoint, over those whose estimate lay within 15 ps of the
10 ps margin, the largest gap from estimate to flat was 8.72 ps in the
partition (scan inputs of the lane ring registers, FF) and 4.81 ps at the
top (TT). The partition's gap against flat equals its gap against its own
sign-off, so it comes from global-route estimates against extracted wires,
not from the top. The repair never loads TT.

Found on the way
================

- The flat shift check timed only about a tenth of each partition's
  endpoints. The timer passes no clock edge through a clock gate whose test
  enable is held at 1, so the gated registers came out unconstrained. The
  flat check now holds scan_en at the scan flops' SE pins instead; on run 021
  the worst shift hold at FF stays 5.5 ps and the ring register's scan input
  that was untimed reads 9.61 ps.
- At TT in shift mode the top's estimate is 6.30 ps, under the repair's
  margin, at the PLL strap registers.
- 483 of the top's hold buffers sit between an ``s_axis_*`` port and its port
  buffer.

Not measured: any other build, and power at another corner than TT.
