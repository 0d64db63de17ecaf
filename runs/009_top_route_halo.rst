..
   ----------------------------------------------------------------------------
   009_top_route_halo.rst - routing into the PLL halo openings
   ----------------------------------------------------------------------------

=========================================
Run 009: PLL pins through the halo
=========================================

The first routing of the top (clock tree of run 008, signal layers M2 to M7,
trunk on M6 and M7) met timing on the global routes, with +45.5 ps of setup
and +10.8 ps of hold slack and no overflow. Detailed routing did not close.
It fell from 2,931 violations to 330 and then rose again, and it stopped
after seven rounds with 60 left (DRT-9910, "the count no longer falls").

All of them lay at the PLL, on the 15 nets of its signal pins:

.. code-block:: text

   violation type: Short
       srcs: net:_07758_ obstruction:
       bbox = (175.2320, 40.0000) - (175.2640, 50.0000) on Layer M7
   violation type: Metal Spacing
       srcs: net:_07758_ obstruction:
       bbox = (175.1890, 39.9680) - (175.2750, 40.0000) on Layer M6

Net ``_07758_`` is CLK_OUT. Its route left the pin by a via to M6 inside the
PLL's own M6 obstruction and went up the halo on M7, through the blockage,
instead of using the M5 opening in front of the pin. The opening was 60 nm
to either side of the pin's centre, so a 24 nm M5 wire in it stood 48 nm
from the blockage. M5 needs 72 nm beside a shape wider than 25 nm (the
layer's spacing table), and every blockage is that wide, so the router had
no legal way into any PLL pin.

Fix
===

The opening now reaches 84 nm either side of the pin's centre
(``pll_opening`` in the top's settings). The pin's own wire keeps its 72 nm;
a wire on a neighbouring M5 track would stand 24 nm from the blockage, so
those tracks stay closed to other nets.

==========================  ============  ============
Figure                      60 nm         84 nm
==========================  ============  ============
Setup WNS (global route)    +45.5 ps      +31.4 ps
Hold WNS (global route)     +10.8 ps      +10.5 ps
Overflow                    0             0
Router violations           60            30
Detailed route              3 min 52 s    55 s
==========================  ============  ============

With the wider opening every PLL net runs up its own M5 track from the pin
to the halo's edge. The 30 markers that remain are the subject of run 010.
