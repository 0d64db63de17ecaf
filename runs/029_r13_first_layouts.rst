..
   ----------------------------------------------------------------------------
   029_r13_first_layouts.rst - estimate and first layouts of release 1.3
   ----------------------------------------------------------------------------

=======================================================
Run 029: release 1.3, estimate and first layouts
=======================================================

Release 1.3 was laid out from 1.2.1's sources with the 0.800 ns constraints,
on the build of run 028 (flow of commit ``03786a8``, with the placement
stage of ``flow/r13/part/place.tcl`` at a setup margin of 20 ps). Both levels
reach GDS in a few minutes at 6 threads, and each was then signed off at 8
and 10 threads without ``--record``.

Estimate
========

The estimate of the specification's section 18.2 timed the final 1.2
partition with the final 1.2.1 top at 0.800 ns (1,313 failing endpoints,
WNS -50.9 ps), and a placed 1.3 top with the 1.2 partition. The 1.3
synthesis of the partition holds 21,409 cells, 9.6% of them SLVT, against
1.2's 20,675 and 6.1%.

Layouts
=======

The partition's placement repair inserted 1,066 buffers, removed 478,
resized 3,091 cells (1,985 of them by Vt) and rebuilt 356 cones. The layout
stages reported setup slack of +37.6, +25.4, +30.6 and +30.4 ps at
placement, tree, global route and finish, at 52.7% utilization. The top
reported +54.0, +0.3, +16.5 and +15.5 ps, with 389.5 ps of flat insertion,
40.6 ps of skew and its port registers within 17.5 ps of the mean.

Flat timing of the routed pair with sign-off's parasitics at SS listed no
failing endpoint. Only the ingress port registers lie within 30 ps, at
+13.9 ps (``make timing-classes``, endpoints under 30 ps):

===============================  ======================  ======================
Class                            1.2 / 1.2.1 at 0.800    1.3, run 029
                                 failing, WNS ps         failing, WNS ps
===============================  ======================  ======================
loop S0, S2, S3                  620, -47.1              0, above +30
partition, other lane registers  88, -32.4               0, above +30
scheduler hold cone              100, -50.9              0, above +30
port registers, ingress          439, -49.1              0, +13.9
port registers, egress           66, -20.0               0, above +30
every other class                0                       0, above +30
all                              1,313, -50.9            0, +13.9
===============================  ======================  ======================

Sign-off
========

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed
           fail synth/period_ns=20,test=reset_core,pll_cfg=8B2: fails from seed2:
           BENCH FAIL, after: ERROR 1281.600 ns: eye L: m_axis tvalid is 1 while
           the core is in reset
   SIGNOFF FAIL ed_part_r13 (not signed off): 27 passed; failed: gatesim, record
   SIGNOFF FAIL allium_ed_r13 (not signed off): 27 passed; failed: gatesim, levels, record

===============================  ==============  ==============
Figure                           ed_part_r13     allium_ed_r13
===============================  ==============  ==============
setup slack, sign-off            +45.8 ps        +23.8 ps
hold slack, sign-off             +8.2 ps         +7.0 ps
power, workload (estimate)       32.39 mW        156.27 mW
static IR drop                   0.52%           1.74%
SLVT cells                       12.5%           7.0%
cells, spares aside              25,961          32,025
===============================  ==============  ==============

Two findings decided the next run:

- The die held 135,869 standard cells, taps, fill and spares aside, against
  its 135,000. The partition held 1,722 cells more than 1.2's: 500
  inverters and 360 XOR and XNOR gates from synthesis at 0.800 ns, and 519
  hold buffers. Layouts of the partition alone at THREADS=4 with placement
  margins of 0, 10 and 20 ps held 25,598, 25,899 and 25,961 cells, with
  +18.9, +26.9 and +30.6 ps at global route, so the placement margin drops
  to 0 and the tree stage's 15 ps margin stays.
- The gate-level failure is the testbench's: at 0.800 ns the eighth random
  reset point of ``reset_core``, 0.8 ns after an edge, is the next edge.
  The bench asserts the reset, marks the ports closed and samples them in
  one time step, and the verdict depends on the order of processes. The RTL
  failed so in Verilator with 5 of 12 seeds. The 1.3 bench patch scales the
  points to 0.09 ns to 0.72 ns, after which ``reset_core``, ``reset_ref``,
  ``reset_both``, ``mirror_reset`` and ``interlock_reset`` passed with each
  of 12 seeds.

Not run: the project's checks, the hand-off and ``--record``.
