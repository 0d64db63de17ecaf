..
   ----------------------------------------------------------------------------
   011_top_signoff.rst - first sign-off runs of the routed top
   ----------------------------------------------------------------------------

======================================
Run 011: first sign-off of the top
======================================

The routed top of run 010 went through sign-off twice: once with the layout
and timing checks alone, and once whole. Both used the partition's routed
views and GDS, and a build-time copy of the PLL abstract with the wider pin
gap of run 010.

First run: layout and timing
============================

Placement, corners, grid, macros, routing, LVS, clocks, constrained and sdc
passed. These failed:

.. code-block:: text

   ERROR power  yosys exited with 1: final.v:110383: ERROR: Cannot add cell
                `\clk_branch_east' because a signal with the same name was
                already created
   FAIL  parasitics  9 of 36055 loaded nets have no or partial parasitics:
                clk_branch_east, clk_branch_north, ...
   FAIL  electrical  slew/func/SS: 37 pins over; worst ...down_data_q[10]/SE
                0.3362 ns (at most 0.32)
                port_buffers: 457 ports meet logic with no buffer or pad
   FAIL  slack  hold/shift/FF: -0.017191 ns, scan_in[16] to
                ...up_data_q[17]$_DFF_P_/SI

The hand-built clock buffers had the names of their output nets, which the
netlist reader refuses; they are now ``clkbuf_*`` and their nets ``clk_*``.
The scan enable's tree and the scan input paths were never repaired,
because the functional constraints hold scan_en at 0 and cut the scan ports.
The flow now sets ``scan_paths_timed`` before reading them after the tree:
scan_en stays free and the scan ports keep their hold checks, so the
repairs buffer the enable and pad the shift paths. Placement now puts a
buffer on every port (``buffer_ports``, and by hand on ref_clk and
test_clk).

A shift-mode timing run of our own then showed the link from the strap
registers into the core registers of the first chain missing hold by 58 ps:
in test mode the reference tree (167 ps) and the core tree (410 ps) both
run on test_clk. The reference tree is now held back behind its mux as far
as the core tree is behind its own (run 008).

Second run: every check
=======================

With those fixes, 24 checks passed, IR drop among them (VDD 0.96%, VDD_PLL
0.11%). These failed:

.. code-block:: text

   FAIL  slack  hold/func/FF: -0.013288 ns, s_axis_l_tuser[0] to
                g_eye[0].u_ingress.skid_user_q[0]$_DFFE_PP_/D; 822 of 15410
                endpoints miss
   FAIL  drc    rule/M9.W.5: 48 of 'Max. width of M9 : 2000nm' at (135.00,
                185.00), ... (179.232, 2.0) ...
   FAIL  crossings  unlisted/func: 16 crossings: scan_in[7] (asynchronous)
                to u_part_sw.scan_in[3] (clk_core)
   FAIL  gatesim, levels; ERROR record

Our own extraction gave the same layout +9.0 ps of hold at the fast
corner. Sign-off extracts the 160 nm trunk wires as wires of the least
width:

==================  ====================  ====================
Net                 sign-off R, C         flow R, C
==================  ====================  ====================
clk_branch_north    3,214 ohm, 25.0 fF    1,007 ohm, 42.4 fF
clk_trunk           2,167 ohm, 13.8 fF    818 ohm, 22.8 fF
==================  ====================  ====================

The long north branch then put the ingress registers 21 ps later than the
flow had balanced them, and their input hold, counted from the mean
arrival, failed. The trunk rule now keeps the least width and twice the
spacing, so that both extractions agree.

The M9.W.5 markers were the 16 um bump squares and the PLL's 8 um M9
straps. The kit's deck allows no wider M9 (its sizing flags anything over
4 um), and the router's checker wants every pin drawn in metal ("Port Not
Drawn" when the squares were left as pins alone), so a bump's pin is now
its 1.6 um strap over the bump's 16 um length, the PLL's straps are 1.6 um,
and the M9 straps reach the die's edge, which keeps the south row of
bumps. The VDD bump at (160, 60) lies where its strap stops short of the
PLL grid, and is left out (46 VDD bumps).

The crossings are the partitions' scan inputs, which carry data only in
shift; they are listed with the scheme ``static``. gatesim fails on an
assertion in the partition's input buffer from random start states
(``ed_in_buf.sv:146``), levels because the partition's own run has not
passed, and record because no run has been recorded; none of these comes
from the layout.

An extraction and timing run of our own in OpenROAD, set up as sign-off
sets it up, on the rebuilt
layout gave +9.0 ps of hold (functional, fast) and +22.5 ps of setup
(functional, slow) before the final run (run 013).
