..
   ----------------------------------------------------------------------------
   017_mirror_eco.rst - the mirror ECO on the routed 1.0 top
   ----------------------------------------------------------------------------

===========================================
Run 017: the mirror ECO on the routed top
===========================================

The ECO stage (``flow/eco/mirror.tcl``, ``make eco-mirror``) was run on the
build of run 016, from the routed 1.0 top before fill (``7_route.odb``),
with 8 threads. It took three layouts to meet timing and a fourth to keep
the scan chains whole. The third was signed off with
``signoff/allium_ed_mirror.toml`` on the same build, with the 1.0 bench on
the patched RTL, before the bench of release 1.1 was ready.

Layouts
=======

The first layout placed every new cell at the centre of the placed cells on
its nets. That put the column subtractor halfway between the egress
registers and the snapshot of the last column in ``ed_cfg``, 150 um away,
so the column of ``in_entry_q`` crossed the spine and back in one cycle.

.. code-block:: text

   Startpoint: g_eye[1].u_egress.in_entry_q[149]$_DFF_P_
   Endpoint: g_eye[1].u_egress.buffer_q[599]$_DFFE_PP_
     496.26 ^ g_eye[1].u_egress.in_entry_q[149]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     616.78 v load_slew16689/Y (BUFx3_ASAP7_75t_R)
     972.35 v eco_mirror_e1_p1_carry_6/Y (MAJx2_ASAP7_75t_R)
    1427.18 v g_eye[1].u_egress.buffer_q[599]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    -242.19   slack (VIOLATED)

The second layout kept the subtractor beside the column's registers, since
the last column is static while a sub-field is in flight. The worst path
then started at the snapshot, whose long wire had two weak buffers from
repair (90 ps each), followed by the six-stage carry chain (330 ps).

.. code-block:: text

   Startpoint: g_eye[0].u_cfg.snap_last_col[11]$_DFFE_PP_
   Endpoint: g_eye[0].u_egress.buffer_q[599]$_DFFE_PP_
     667.48 v load_slew16667/Y (BUFx3_ASAP7_75t_R)
    1011.72 v eco_mirror_e0_p1_carry_6/Y (MAJx2_ASAP7_75t_R)
     -98.44   slack (VIOLATED)

The third layout added timing repair after the design repair, with every
start cell and every untouched net held, so that only the new cells could
be sized and only the touched nets buffered. Repair inserted 28 buffers,
removed 3 and resized 266 of the new cells, and the stage's own report after
extraction read setup +38.3 ps and hold +10.1 ps (the 1.0 top: +38.8 and
+10.1 ps).

Three earlier attempts stopped in the script: the database refuses to
reconnect a pin of a cell that is marked dont_touch (ODB-0370), so the start
cells are held only from the repair on; the select inverters have only wide
nets and needed a last placement pass; and sign-off's netlist reader refused
a cell and a net of the same name, so the new nets are named ``NAME_out``.

Scan chains
===========

The project's scan check then failed on the third layout, which sign-off had
passed, since sign-off does not trace chains:

.. code-block:: text

   FAIL chain 16 breaks after 43 flops: 0 next links
   FAIL chain 17 breaks after 242 flops: 0 next links
   FAIL chain 18 breaks after 42 flops: 0 next links
   FAIL 28333 of 33355 scan flops are on a chain

Most outputs of ``in_entry_q`` drive one buffer that feeds both the code
buffer and the next flop's scan input. The script had moved every load but a
scan input to the new select, the buffer with it, so those chains ran
through an AO22 whose select is the mirror snapshot. The script now keeps on
the register every load that reaches a scan input through buffers, and
moves only the functional loads behind such a buffer. The fourth layout
added 803 cells (672 gates and flops, 131 repair buffers), the stage's
report read setup +38.6 ps and hold +10.1 ps, and the scan check shifted all
20 chains. The six new flops lie on chain 18 (1,777 flops before, 1,783
after), and the longest chain keeps 1,789.

Sign-off
========

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 1700 s
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for allium_ed_mirror
   SIGNOFF FAIL allium_ed_mirror (not signed off): 30 passed; failed: record

Every other check passed. The record check needs a run with ``--record``,
which ``make signoff`` makes. The bench, coverage and mutants of this run are
those of the 1.0 bench: coverage missed the mirror branch of ``ed_egress``
(lines 116 to 119), and mutant 28, the snapshot's load condition of
``snap_mirror``, survived. The bench of release 1.1 covers both.

The third layout's figures against run 016 are given below. Paths that touch the
SRAMs rest on their typical-only views, and power and IR on the macros'
stated power, so those figures are estimates.

==================================  ============  ============
Figure                              Run 016       Third layout
==================================  ============  ============
Setup WNS, func, SS                 +35.6 ps      +35.3 ps
Hold WNS, func, FF                  +8.9 ps       +8.9 ps
Hold WNS, shift, TT                 +2.0 ps       +2.7 ps
Hold WNS, shift, FF                 +6.1 ps       +6.0 ps
Clock skew (own registers)          28.9 ps       28.6 ps
Port registers from the mean        21.5 ps       21.2 ps
Power (workload)                    149.5 mW      149.6 mW
Static IR drop, VDD and VSS         1.65%, 1.10%  1.65%, 1.10%
Placed cells, taps and fill aside   36,974        37,743
Registers                           7,125         7,131
Wire length                         438.0 mm      469.1 mm
Router violations, DRC              0, 0          0, 0
Cells added, moved, resized         ..            769, 0, 0
Nets rerouted                       ..            1,604
==================================  ============  ============

The ECO added 769 cells against the estimate of about 670 (specification,
section 15.5): 672 gates and flops and 97 repair buffers, against about 40.
Sign-off counts 1,604 nets rerouted against about 1,300, because the
incremental global route of 1,368 nets left an overflow of 1 and rerouted
the nets around it, and the detailed router rewired some neighbours. The goals of
the ECO's configuration allow a quarter over the estimate.

A second sign-off of the fourth layout on the same build passed every check
but two. The record check needs ``--record`` as before, and the goal on the
nets rerouted failed:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1976 (at most 1625)
   SIGNOFF FAIL allium_ed_mirror (not signed off): 29 passed; failed: goals, record

Sign-off counts a net as rerouted when it is new or its connections or
wiring differ from the start. A comparison of the two DEFs gives 803 new nets
(540 select outputs, 131 repair buffers, the adders and the flops), 881
existing nets whose pins changed (the 540 register outputs, about 270
buffers that the scan chain shares with the code buffer and whose functional
loads moved, the clock leaves, scan enables and scan links of the new flops)
and 292 neighbours that the router rewired. The estimate had left out the
shared buffers, most of the repair buffers and the neighbours. A mirror at
the input of ``in_entry_q`` instead would touch no scan buffer, but it
needs another RTL patch and a new ECO, so the miss stands in
``signoff/pending`` with its figure. The cells added, 803, stay within their
bound of 838.

