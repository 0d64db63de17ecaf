..
   ----------------------------------------------------------------------------
   005_part_route.rst - routing of the partition
   ----------------------------------------------------------------------------

============================
Run 005: partition routing
============================

The partition was routed on M2 to M6 (clock nets on M4 to M6) from the tree
of run 004. Global routing ended without overflow, and timing was repaired on
the global routes before detailed routing started.

Spacing at the stacked error-row SRAMs
======================================

Detailed routing first converged to zero violations and then kept two
markers that no later iteration removed:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_06942_ inst:u_err_row.g_sram\[0\].u_sram.u_macro
       bbox = (18.8560, 86.1600) - (18.8800, 86.2080) on Layer M4
   violation type: Metal Spacing
       srcs: net:_07198_ inst:u_err_row.g_sram\[2\].u_sram.u_macro
       bbox = (32.8860, 86.1600) - (32.9100, 86.2080) on Layer M4

The two SRAMs of each error-row column were abutted. The upper one's pin
``rd_out[0]`` lies 0.048 um above its bottom edge, and the wire that leaves it
on M4 runs along the lower SRAM's M4 obstruction too closely. The router also
warned that the pin can only be entered too near a blockage (DRT-9934).
Via-in-pin access on M4 left the same two markers. The fix is a gap between
the two SRAMs of each column in the floorplan, which still fits the 168.21 um
core. Each gap was tried on a full build from the floorplan on.

============  ==================
Gap (um)      Router violations
============  ==================
0 (abutted)   2
0.048         2
0.096         0
0.192         0
============  ==================

The floorplan uses 0.096 um, two M4 tracks, which keeps the SRAM pins on the
M4 track grid.

Results
=======

The global-route figures are estimates from the routes; the detailed route
was checked by the router and by ``check_antennas`` (the kit has no antenna
rules, so the count is 0 by construction).

==========================  ==========================
Figure                      Value
==========================  ==========================
Overflow                    0
Setup WNS (global route)    +29.3 ps
Hold WNS (global route)     +10.1 ps
Hold buffers added          1,330
Router violations           0
Antenna violations          0
Wire length                 164,046 um
Cells (no taps, no fill)    25,305
Design area                 10,760 um2 (48.9%)
==========================  ==========================

Setup repair on the global routes is skipped while the slack exceeds its
10 ps margin. Run unconditionally in a first build, it resized 833 cells on
paths that already met and left the setup slack at +22.3 ps instead of
+29.3 ps.
