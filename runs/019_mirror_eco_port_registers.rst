..
   ----------------------------------------------------------------------------
   019_mirror_eco_port_registers.rst - code reversal at the port registers
   ----------------------------------------------------------------------------

=====================================================
Run 019: the mirror ECO with the reversal at m_tdata
=====================================================

Release 1.1 rerouted 1,976 nets against the bound of 1,625 (run 018). This
run is the second attempt at the same function within the bounds. The code
reversal moves from the four partition code buffers to each eye's egress
port register ``m_tdata``, after the merge (specification, section 15.3).
The ECO stage ran on the routed 1.0 top of run 018 with 8 threads, in under
a minute a layout, and the last layout was checked by a partial sign-off on
the same build.

Slack on the start layout
=========================

Before the patch was written, ``make eco-path-slack`` timed the signed-off
1.0 top of run 018 flat, with sign-off's netlists and parasitics, at the
paths that the ECO could touch.

.. code-block:: text

   PROBE func  SS setup eye 0: into m_tdata                  83.5 ps  to g_eye[0].u_egress.m_tdata[6]
   PROBE func  SS setup eye 0: sel into m_tdata              83.5 ps
   PROBE func  SS setup eye 0: m_axis_l_tready into m_tdata  96.6 ps
   PROBE func  SS setup eye 0: into code buffer column      192.7 ps
   PROBE func  SS setup eye 0: into in_entry_q              424.2 ps
   PROBE func  SS setup eye 1: into m_tdata                  93.9 ps  to g_eye[1].u_egress.m_tdata[74]
   PROBE func  SS setup eye 1: into code buffer column      145.9 ps
   PROBE func  FF hold  eye 0: into m_tdata                  28.9 ps
   PROBE func  FF hold  eye 1: into m_tdata                  28.3 ps
   PROBE func  TT hold  eye 0: into m_tdata                  44.5 ps
   PROBE shift FF hold  eye 1: into m_tdata                  28.2 ps
   PROBE shift TT hold  eye 1: into m_tdata                  37.9 ps

The worst path into ``m_tdata`` runs through ``sel``: from the occupancy
counts through the merge select, the buffer's read multiplexer and the code
table to the register's input logic. 83.5 ps is too little for the column
subtractor (330 ps at SS in run 017), so the column stays on the path from
``in_entry_q`` (Allium-ED Design Review, G3), but enough for one select. The
hold slack into ``m_tdata`` is 28 ps or more at FF and 38 ps or more at TT in
both modes, and a select on the D side can only add to it.

Method
======

Synthesis merged the port registers' hold multiplexer into their input
logic, in 27 combinations of cell and pin roles, and in some bits the code
table's last stage too, so there is no single new-data net to tap. The ECO therefore uses the
register's whole D net: with the load enable en, the D of register j is
``load ? data(j) : Q(j)``, and ``(mirror & en) ? D(31-j) : D(j)`` equals the
patched RTL's ``load ? mirrored data : Q(j)``. The enable is found among the
nets of that input logic by evaluating them, through each cell's Liberty
function, in three states of the egress registers. It was ``_09039_``, active
high, in eye 0 and ``_15400_``, active low, in eye 1. ``sel`` is rebuilt from
the occupancy counts and the last partition taken (four gates), and
``snap_mirror[sel]`` from the two snapshots. Every port register is first
checked to drive its port through an odd count of inverters, so all of them
hold the true bit and their D nets can be exchanged.

Layouts
=======

The estimate was stated by class before the first layout (specification,
section 15.5): about 1,130 nets. Each layout was judged at the ECO stage by
its breakdown (``reports/eco_nets.txt``) and its timing after extraction.

=========================================  ========  ========  ========
Figure                                     Layout 1  Layout 2  Layout 3
=========================================  ========  ========  ========
Gates and flops added                      448       448       448
Repair buffers                             169       252       223
new: ECO's gates and flops                 438       410       421
new: repair buffers                        169       252       223
changed: register inputs (D nets)          256       256       256
changed: register outputs                  62        63        63
changed: buffers with a scan input         11        11        11
changed: other, clock leaves, scan         41        40        40
neighbours, wiring only                    387       387       392
Nets rerouted                              1,364     1,419     1,406
Setup at the stage, SS                     +3.2 ps   +13.7 ps  +12.5 ps
Hold at the stage, FF                      +10.1 ps  +10.1 ps  +10.1 ps
=========================================  ========  ========  ========

The first layout placed each select at the centre of its nets, halfway
between its register and the register of the opposite code. Its worst path
added 65 ps to the 1.0 arrival of the partner's data, and the stage read
+3.2 ps.

.. code-block:: text

   Startpoint: g_eye[1].u_egress.count_q[1]$_DFFE_PP_
   Endpoint: g_eye[1].u_egress.m_tdata[110]$_DFFE_PP_
     1090.95 ^ _32013_/Y (AO32x1_ASAP7_75t_L)            D logic of m_tdata[18]
     1113.40 ^ rebuffer16704/Y (BUFx6f_ASAP7_75t_SL)
     1147.04 ^ eco_mirror_e1_code_select_110/Y (AO22x2_ASAP7_75t_SL)
     1148.61 ^ g_eye[1].u_egress.m_tdata[110]$_DFFE_PP_/D
        3.23   slack (MET)

In run 018 the D of ``m_tdata[18]`` arrived at 1,083 ps and ``m_tdata[110]``
required its data by 1,148 ps, so the partner's long wire, a buffer and the
select must fit in 65 ps. The second layout puts each select beside its own
register and leaves the long wire to a buffer at the partner's input logic.
Repair then placed more of those buffers, and the stage read +13.7 ps.

A partial sign-off of the second layout (``--only frozen, goals, equiv,
rtl, slack, clocks, electrical, placement, routing``) passed equivalence,
rtl, frozen, slack (setup +28.5 ps at SS, hold +8.9 ps at FF and +2.7 ps
in shift at TT), electrical, placement and routing, but failed clocks:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 844 s
           fail slew/func/TT: 67.794 ps (at most 60), g_eye[1].u_cfg.snap_mirror[1]$_DFFE_PP_/CLK; 1 of 7131 pins over

The new snapshot flop had followed its loads toward the port registers and
lay 100 um from the clock leaf of its template. The third layout keeps every
new flop at its template's site. Its partial sign-off (``--only frozen,
goals, equiv, slack, clocks, electrical, bench``, with the 1.1 bench) passed
every check that it ran. The goals check ended in an error only because the
die area is measured by a check that was left out.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 207 s
   PASS  slack        42 of 42 items passed, 207 s
   PASS  clocks       13 of 13 items passed, 846 s
           cells_added: 644 (at most 838)
           nets_rerouted: 1405 (at most 1625)
           cells_moved, cells_resized, cells_removed: 0 (at most 0)

Sign-off counts 644 cells added where the stage counts 671, since repair
also removed and rebuilt some of the new gates, and 1,405 nets where the
breakdown counts 1,406. Its slack against run 018 is given below.

==================================  ============  ============
Figure                              Run 018       Layout 3
==================================  ============  ============
Setup WNS, func, SS                 +35.3 ps      +26.7 ps
Hold WNS, func, FF                  +8.9 ps       +8.9 ps
Hold WNS, shift, FF                 +6.3 ps       +6.4 ps
Hold WNS, shift, TT                 +2.4 ps       +2.3 ps
Cells added                         803           644
Nets rerouted                       1,976         1,405
==================================  ============  ============

The third layout goes to ``make signoff`` as release 1.1.1 (runs 020 and
021).

Not run here: DRC, LVS, IR, power, mutants and coverage of these layouts,
which ``make signoff`` runs (runs 020 and 021).
