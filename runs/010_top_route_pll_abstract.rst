..
   ----------------------------------------------------------------------------
   010_top_route_pll_abstract.rst - spacing at the PLL's own pins
   ----------------------------------------------------------------------------

======================================
Run 010: spacing inside the PLL abstract
======================================

With the 84 nm openings of run 009, detailed routing stopped with 30
markers, two on each of the PLL's 15 signal nets:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:net2449 inst:u_pll
       bbox = (159.0240, 39.5200) - (159.0720, 40.0000) on Layer M5
   violation type: Metal Spacing
       srcs: net:net2449 inst:u_pll
       bbox = (159.0960, 39.5200) - (159.1440, 40.0000) on Layer M5

Each marker fills the 48 nm gap between a pin (24 nm wide, 480 nm deep on
M5) and the PLL's own M5 obstruction to its left or right. The abstract cuts
the obstruction back by 48 nm around each pin, but the obstruction is a wide
shape, and M5 keeps 72 nm from it. The wire that enters the pin therefore
breaks the spacing rule however it is routed, and sign-off's routing check,
which runs the same rules, would fail on it.

Fix
===

The abstract must keep 72 nm of M5 free on each side of a pin: ``OBS_GAP``
in ``scripts/make_pll_views.py`` goes from 0.048 to 0.072 um, and the views
are written again. Only the M5 and M7 obstruction rectangles change; the
pins, the size and the three Liberty views stay as they are. It was first
tested with a build-time copy of the abstract written by the generator with
that one value changed (make ``PLL_LEF=...``), which is now the committed
abstract.

==========================  ==============  ==============
Figure                      gap 48 nm       gap 72 nm
==========================  ==============  ==============
Router violations           30              0
Antenna violations          0               0
Setup WNS (global route)    +31.4 ps        +47.4 ps
Hold WNS (global route)     +10.5 ps        +10.1 ps
Detailed route              about 1 min     8 s
==========================  ==============  ==============
