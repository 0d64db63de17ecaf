..
   ----------------------------------------------------------------------------
   001_part_place.rst - first full-size placement of the partition
   ----------------------------------------------------------------------------

=======================================
Run 001: partition placed at full size
=======================================

The first synthesis of ``ed_part`` at ``LANES`` = 4 gave 20,650 cells (20,644
without buffers and ties), 0.79 of the plan's 26,000. The registers account
for most of it: 6,557 flops, of which the code assembly holds 2,436, the input
staging 1,154, each lane about 690 and the error-row buffer 190. Every
scan-capable flop of the kit has only an inverted output, and registers keep
their polarity for the comparison with the RTL, which adds 5,730 inverters.

``LANES`` stays at 4. At 3 the partition synthesized to 17,200 cells, further
from the estimate. At 5 it gave 27,400 cells, nearer to it, but with no added
throughput, because the ingress already limits an eye to 8 pixels per cycle,
and the four input SRAMs have no layout for 20 rows in flight. These two
counts come from an early single-Vt synthesis of the same RTL.

The outline was derived from the two stacked 84 um error-row SRAMs and the
area estimate (core 130.90 x 168.21 um). Placed results at the slow corner
with scan flops, clock gates, 5% OCV and 25 ps setup uncertainty, ideal
clocks:

==========================  ==========
Figure                      Value
==========================  ==========
Setup WNS / TNS             +14.5 ps / 0
Hold WNS                    +22.9 ps
Utilization (placed)        47.8%
SLVT share                  7.3%
Scan chains                 1639, 1639, 1639, 1640
Layout run time             13 s
==========================  ==========

The placed netlist was proved equal to the RTL, and sign-off's early run
passed in both modes. Timing rests on the typical-only SRAM views with the
10% derate, so the SRAM paths are estimates. Clock tree, routing and the
fast corner were not run.
