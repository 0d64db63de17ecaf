..
   ----------------------------------------------------------------------------
   014_make_signoff.rst - both levels from a clean checkout
   ----------------------------------------------------------------------------

==============================================
Run 014: make signoff from a clean checkout
==============================================

Both levels were rebuilt from a fresh clone with an empty build folder at
``THREADS=6``, sign-off ran on each, and then the project's own checks. The
partition ran at commit ``155945d`` and the top, after the two fixes below,
at ``70929fe``; no file that either level's sign-off reads differs between
the two commits.

The first top attempt stopped before sign-off. The routed halo check read
36,292 faults, all of them faults of the check itself: it took the
router's RECT patches for absolute points, lost every PLL pin with a bus
index and judged the part of each pin's wire beyond the halo. After that fix
the merged GDS placed the MX, MY and R180 partitions at their origins,
because the merge got relative LEF paths, which the reader looks for beside
the DEF, and lvs found six cells that differ. Both were mended and the top
was judged again.

Sign-off verdicts:

.. code-block:: text

   SIGNOFF PASS ed_part: 27 passed; not applicable: frozen, antenna, rebuilt,
                levels, goals, faults, record
   FAIL  ir   3 of 4 items passed
         fail drop/VSS: 2.8563 % (at most 2), 20 mV at u_part_se (271.026, 86.451)
   ERROR record  runs/signoff.csv has no row for allium_ed
   SIGNOFF FAIL allium_ed (not signed off): 27 passed; failed: ir, record

The main figures are given below. SRAM paths rest on typical-only views and
are estimates.

============================  ============  ============
Figure                        ed_part       allium_ed
============================  ============  ============
Setup WNS, func, slow         +48.7 ps      +23.6 ps
Hold WNS, func, fast          +9.6 ps       +9.1 ps
Hold WNS, shift, fast         +9.6 ps       +10.6 ps
Clock latency (own tree)      164 ps        398 ps
Clock skew (own registers)    16 ps         38 ps
Port registers from the mean  5.6 ps        28.6 ps
Power (workload)              30.8 mW       149.7 mW
Static IR drop, worst net     0.67%         2.86% (VSS)
Router violations, DRC        0, 0          0, 0
Synthesized cells             20,650        23,272
Die                           127.3 x       334.7 x
                              172.5 um      357.5 um
============================  ============  ============

The project's own checks on the same build gave partition utilization
51.95%, channels of 11.88 um, SLVT 8.6% (partition) and 4.4% (top), flat
insertion from the PLL output 370.9 ps and flat skew 29.7 ps across both
levels, flat setup +24.2 ps (func, slow) and hold +9.1 ps (func, fast) and
+10.2 ps (shift, fast), scan shifts clean through the partition's 4 chains
and the die's 20, no unknown control output after reset, and a summed VSS
drop of 3.53%, over the 3% budget (9 of 10 checks pass). VDD sums to
1.96% and the PLL pins read 1.24% and 0.07%.

The top's VSS drop is the one miss of the layout. A run of the same layout
on its own build (run 013) read 1.02% on VSS because its levels check had
found no partition run and left the partitions' power out, so the drop
comes from the partitions' 4 x 30.8 mW drawn through the top's VSS grid.
The VSS array has 40 bumps to VDD's 47. The cause has not been analysed
further, and no fix has been tried.
