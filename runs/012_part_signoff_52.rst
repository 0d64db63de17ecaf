..
   ----------------------------------------------------------------------------
   012_part_signoff_52.rst - partition at 52% through sign-off
   ----------------------------------------------------------------------------

==============================================
Run 012: partition at 52% through sign-off
==============================================

Run 007 left the routed partition at 48.9% utilization by the project's own
measure (``scripts/check_utilization.py``), outside 52 +/- 1%. Its placed
cell area of 10,760 um² over 0.52, at the fixed height of two stacked
error-row SRAMs (168.21 um), gives a core width of 123.01 um, so
``core_sites`` went from 2424 to 2278. Two more faults of run 007 were
mended first: the stacked error-row SRAMs now stand 0.096 um apart, since an
abutted pair left two M4 spacing markers at ``rd_out[0]``, and every run of
the partition's bench gives the reference period first, since sign-off
appends the partition clock's period (0.8888 ns), which the bench took as the
reference clock's.

The rebuilt partition went through the whole sign-off run. Every check passed
but three. ``power`` and ``ir`` stopped because the workload was named
``test=workload``, while the runs are now named
``period_ns=20,test=workload``. With that name both passed in a run of their
own. ``record`` needs a first run with ``--record``.

===========================  ============  ============
Figure                       Run 007       Run 012
===========================  ============  ============
Core (um)                    130.90 x      123.01 x
                             168.21        168.21
Utilization (own script)     48.9%         51.95%
Setup WNS, slow              +38.3 ps      +48.7 ps
Hold WNS, fast               +7.3 ps       +9.6 ps
Clock insertion (mean)       163 ps        164 ps
Clock skew                   12 ps         16 ps
Router violations            0             0
SLVT share                   5.8%          8.6%
Power (workload)             30.8 mW       30.8 mW
Static IR drop               0.48%         0.67%
===========================  ============  ============

Macro power reads 18.03 mW, the four 256x128 SRAMs at 3 mW and the four 64x64
at 1.5 mW, so the Liberty copies without internal power work as intended.
Timing of the SRAM paths rests on their typical-only views and is an
estimate.
