..
   ----------------------------------------------------------------------------
   013_top_signoff_final.rst - routed top on the 52% partition, signed off
   ----------------------------------------------------------------------------

===============================================
Run 013: routed top on the 52% partition
===============================================

The top was rebuilt on the partition at 52% utilization (127.332 x 172.53
um), which narrows the die to 334.692 x 357.48 um, with the fixes of run
011. Two more sign-off runs followed; the second is the one reported here.
The PLL abstract is the committed one, with the 72 nm pin gap of run 010.

Faults met on the way
=====================

Detailed routing first left one marker: the narrower die moved the PLL,
and the track of ``CFG[6]`` came out between a VDD and a VSS M5 strap just
north of the halo, with no room to turn. Rows and core straps now keep 2 um
further north of the halo (``pll_row_clear``), where the PLL's nets leave
their openings.

The first sign-off run on this layout failed on IR drop alone among the
layout checks:

.. code-block:: text

   FAIL  ir  drop/VSS: 2.256 % (at most 2), 15.8 mV at hold16527 (134.325, 357.48)

Only the top row was affected (15.8 mV there, about 7 mV one row lower):
its upper rail lies on the die's edge, where the grid drops no via onto
it, so its cells were fed along the rail alone. The row is removed in the
floorplan. Our own shift-mode timing then showed hold on the scan links
between the reference and core trees failing by 5 to 33 ps: the
reference mux had been placed by its registers, south-west of the halo,
and test_clk reached it through a chain of buffers around the halo. The
reference mux now stands beside the core mux, on the core mux's test_clk
net, and each of the two links carries three delay buffers, which cover
the error of the placement estimates in the balance of the two trees.

Results
=======

The final run passed every check of the layout, timing and decks:

==================================  ==============================
Check                               Result
==================================  ==============================
slack                               42 of 42, both modes, SS/TT/FF
clocks, electrical, sdc             pass
routing, lvs, drc                   pass
placement, macros, grid             pass
power, ir                           pass; VDD 1.23%, VSS 1.02%,
                                    VDD_PLL 1.24%, VSS_PLL 0.07%
bench, gatesim, coverage, mutants   pass
levels                              fail: no partition run has
                                    judged this GDS
record                              error: no recorded row
==================================  ==============================

Sign-off's figures per mode and corner are these, in ps.

=========  =============  ============  =============
Mode       Corner         Setup WNS     Hold WNS
=========  =============  ============  =============
func       SS             +23.6         +28.4
func       TT             +162.0        +16.2
func       FF             +224.8        +8.3
shift      SS             +653.4        +8.0
shift      TT             +763.3        +2.6
shift      FF             +822.4        +6.1
=========  =============  ============  =============

The layout's other figures follow. The clock figures come from the flow's
own report on the extracted layout, at the slow corner with derates.

==================================  ==============================
Figure                              Value
==================================  ==============================
PLL output to partition pin         185.5 to 193.3 ps (budget 260)
PLL output to any register          363.0 ps (limit 595)
Flat skew over all registers        36.9 ps (limit 100)
Top's own skew, sign-off            32.3 ps
Port registers, sign-off            23.6 ps from the mean (30)
Router violations, overflow         0, 0
DRC markers beyond stock            0
Wire on M8 and M9                   0 um
Power (workload)                    26.5 mW
Cells (no taps, no fill)            37,361
Design area                         95,155 um2
==================================  ==============================

The halo check (``scripts/check_halo.py``) passes on the routed layout:
783,360 cells, 752,772 routed signal pieces and 95,927 core supply shapes,
with no cell, foreign wire or core strap in the halo.

Open
====

``levels`` needs a sign-off run of the partition whose report lists this
partition GDS, and ``record`` a run of the top with ``--record``.
