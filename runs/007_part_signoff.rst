..
   ----------------------------------------------------------------------------
   007_part_signoff.rst - first sign-off of the routed partition
   ----------------------------------------------------------------------------

=========================================
Run 007: sign-off of the routed partition
=========================================

The routed and filled partition of runs 004 to 006 went through the whole
sign-off run, including the top's testbench, which tests the partition in
place on its four instances.

First run
=========

Every layout and timing check stopped at once:

.. code-block:: text

   ERROR placement    0 of 1 items passed, 0 s
           error run: macro ed_pll: there is no file (no lef given)

The configuration names the PLL for the testbench's model alone, but the
layout checks load an abstract for every macro that it names. The PLL's
abstract and timing views are now named too. The next run failed these items:

==========================  ===================================================
Item                        Cause
==========================  ===================================================
structure: unread_input     ``in_row[11:4]``, ``in_col[8:2]`` and
                            ``cfg_width[12]`` are read by nothing, in the
                            synthesized netlist too
power: period/clk           the workload ran the core clock at 0.0395 ns
ir                          not run, since the power was not known
bench, gatesim, coverage,   ``test=reset_ref`` and ``test=reset_both`` stop in
mutants                     Verilator ("Missed a time slot?"), and
                            ``clock/clk`` finds 0.0395 ns applied
==========================  ===================================================

The partition addresses its input buffer by row slot and column modulo 4
only, and keeps W - 1 in 12 bits, so the unread bits are by design; they are
now listed with that reason.

Sign-off appends ``+period_ns`` with the level's first clock to every run.
At this level that is the partition's 0.8888 ns, which the top's testbench
takes as the reference clock's period, so the PLL model runs the core clock
22.5 times too fast. With ``+period_ns=20`` ahead of the appended value, both
reset runs pass (``BENCH PASS``). The power workload now carries it; the
testbench runs of the design file need the same, which lies outside the
partition's flow.

Second run
==========

All layout, timing and deck checks pass. Timing figures are from extracted
parasitics with 5% derates, and 10% on the SRAMs, whose views are typical
only, so SRAM paths are estimates.

============================  =====================================
Figure                        Value
============================  =====================================
Setup WNS, slow / typ / fast  +38.3 / +164.2 / +224.4 ps (func)
Hold WNS, slow / typ / fast   +23.1 / +15.4 / +7.3 ps (func)
Shift mode                    setup +4.60 ns, hold as func
Clock arrival (mean, slow)    162.8 ps
Clock skew                    12.2 ps
Port register skew            5.4 ps (limit 44.4 ps)
Clock pin slew (typical)      33.8 ps (limit 60 ps)
Router violations             0
DRC                           0 (18,075 markers in stock rules)
LVS                           clean, SRAMs as black boxes
IR drop VDD / VSS             0.48% / 0.38% (limit 1.0%)
Power (typical, workload)     30.8 mW, 18.0 mW of it in the SRAMs
Utilization, core             48.9% of 130.90 x 168.21 um
Utilization (sign-off)        57.0% of the rows' 112.16 x 168.21 um
============================  =====================================

Left open: the testbench runs of ``test=reset_ref`` and
``test=reset_both`` (bench, gatesim, coverage and mutants, all from the
reference-clock period above), and ``record``, which waits for a run with
``--record``. Sign-off's DRC covers 51 of the die's 252 windows; a second
draw of 51 (``--only drc --seed 7``) also passed.

Utilization counts the cells with taps and the SRAMs over the core of the
floorplan; sign-off's figure divides by the rows' extent, which starts east
of the outer error-row column. At 48.9% the core is larger than its 52% aim:
10,760 um2 of cells and SRAMs need 20,692 um2, a core of 123.01 x 168.21 um
(2,278 sites by 623 rows).
A trial build at that width, from the floorplan on with the same scripts,
gave 51.95%, no router violation, and +43.1 ps of setup and +8.6 ps of hold
after extraction.
