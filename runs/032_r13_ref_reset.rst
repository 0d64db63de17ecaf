..
   ----------------------------------------------------------------------------
   032_r13_ref_reset.rst - release 1.3 relaid with rst_ref_n in the core clear
   ----------------------------------------------------------------------------

=======================================================
Run 032: release 1.3 with rst_ref_n in the core clear
=======================================================

Release 1.3's core reset synchronizer was cleared by ``rst_core_n`` and
LOCK only, so ``rst_ref_n`` reached the core at the next ``ref_clk`` edge,
through the strap registers and LOCK, and in test mode never. The stream
ports stayed open for up to 25 core cycles after the pin fell, and the
beats taken then were dropped when LOCK fell. ``eco/r13/rtl_ref_reset.patch``
adds ``rst_ref_n`` to the clear (commit ``035a330``), and the path gets
``rst_core_n``'s one-period bound. The build folder was empty on a new
machine, so both levels were laid out anew from synthesis at 6 threads in
place of an ECO. Release 1.3 had no ECO scripts to leave behind.

Layouts
=======

The partition, whose sources did not change, came out with the figures of
run 030 (setup +27.8 ps, hold +8.1 ps, 32.05 mW, 25,598 cells spares
aside), and its sign-off passed the record check against run 030's rows.
The top was synthesized to 23,740 cells (23,994 in run 030) and laid out
with 32,121 cells spares aside. The die holds 134,513 cells against its
135,000.

Sign-off
========

The partition was signed off without flags, and the top with ``--record``
at 8 threads. The new rows are in ``runs/signoff.csv`` (commit
``606b3e4``).

.. code-block:: text

   SIGNOFF PASS ed_part_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS allium_ed_r13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===============================  ==============  ==============  ==============
Figure                           ed_part_r13     allium_ed_r13   top, run 030
===============================  ==============  ==============  ==============
setup slack                      +27.8 ps        +19.8 ps        +40.6 ps
hold slack, FF                   +8.1 ps         +7.4 ps         +4.8 ps
hold slack, SS, func / shift     +21.7 / +21.7   +21.5 / +9.5    -
power, workload (estimate)       32.05 mW        155.12 mW       154.97 mW
static IR drop, worst rail       0.60%           1.73%           1.73%
SLVT cells                       11.7%           7.5%            5.8%
===============================  ==============  ==============  ==============

Checks
======

``make r13-r13-checks`` passed 14 of 14. Flat timing, with hold now at SS
in both modes as well, is given below.

.. code-block:: text

   FLAT func SS setup        WNS       7.9 ps  TNS         0.0 ps  (propagated clocks)
   FLAT func SS hold         WNS      21.5 ps  TNS         0.0 ps  (propagated clocks)
   FLAT func FF hold         WNS       7.4 ps  TNS         0.0 ps  (propagated clocks)
   FLAT func TT hold         WNS      11.9 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift SS setup       WNS     709.6 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift SS hold        WNS      10.9 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift FF hold        WNS       7.4 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift TT hold        WNS       9.4 ps  TNS         0.0 ps  (propagated clocks)

Flat setup fell from +26.8 to +7.9 ps. The worst path runs from
``s_axis_r_tdata[1]`` through the port buffer, two AO32 cells and three
HB1 hold buffers of the top's hold repair into its ingress register, whose clock arrives 75.6 ps ahead of the mean arrival
against which the port is timed. Flat SS hold is +21.5 ps in func and
+10.9 ps in shift, so no path across the partition boundary misses hold
at the slow corner.

The other checks: utilization 52.42%, both channels at 11.88 um, SLVT
11.7% and 7.5%, summed IR 2.21% (VDD) and 1.71% (VSS), flat insertion
387.9 ps and skew 41.2 ps, scan shift through all chains at both levels,
the four-state run, and 23 bench runs in both simulators with the core at
0.8000 ns (46 of 46), among them the two new ``rst_ref_n`` tests.

Faults
======

``make r13-fault-bench-r13`` caught all thirteen faults. The new one,
``ref_reset_clear``, puts 1.0's clear back into the 1.3 copy, and both
``rst_ref_n`` tests fail on it in both simulators:

.. code-block:: text

   ref_reset_ports_verilator: caught, 'ERROR .*after 1 ns of rst_ref_n low'
   ref_reset_test_mode_verilator: caught, 'ERROR .*after 1 ns of rst_ref_n low'
   ref_reset_ports_fourstate: caught, 'ERROR .*after 1 ns of rst_ref_n low'
   ref_reset_test_mode_fourstate: caught, 'ERROR .*after 1 ns of rst_ref_n low'

The placed top's new floorplan check passed in 6 s and caught its seven
planted faults (``check-top-floorplan-faults``).

Not run
=======

The hand-off and the timing classes were left to the ``make signoff`` of
run 033 on the same sources.
