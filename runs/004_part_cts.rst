..
   ----------------------------------------------------------------------------
   004_part_cts.rst - clock tree of the partition
   ----------------------------------------------------------------------------

================================
Run 004: partition clock tree
================================

The tree of ``clk_core`` was built on the placed partition (the flow of run
001) with LVT buffers (BUFx4 to BUFx12f, BUFx12f at the root), a skew bound
of 30 ps and clock wires priced as M5. The stage loads the slow and the fast corner,
so that setup is repaired at the first and hold at the second.

SRAM clock pins
===============

The first build took the twelve SRAM clock pins off the clock net before the
tree and hung each SRAM on a buffer of its own after it, driven by the net
above the register leaf nearest its pins. The two upper error-row SRAMs have
their clock pin at the top edge of the core, over 100 um from the nearest
leaf, and every SRAM came late. The extra loads on the parent nets also
spread the registers.

The tree builder, given the SRAM pins as ordinary sinks, balances them with
the register leaves, so the pins now stay on the tree. Arrivals at the slow
corner on placement estimates, with derates, are given in the table below;
an SRAM's arrival is the midpoint of its early and late arrival.

==============================  ======================  ==================
Figure (slow corner)            Hung after the tree     On the tree
==============================  ======================  ==================
Registers, mean arrival         175 ps                  179 ps
Registers, early min, late max  155 to 224 ps           159 to 203 ps
SRAM clock pins, arrival        224 to 249 ps           183 to 189 ps
SRAM clock pins, latest         266 ps                  204 ps
==============================  ======================  ==================

Results
=======

The tree has 245 buffers in 5 levels and drives 6,557 registers, 30 clock
gates and 8 SRAMs. After the tree the SDC is read again, so that the
port budgets count from the registers' mean arrival. Repair then ran with a
setup margin of 15 ps and a hold margin of 10 ps. The figures below come from
placement estimates.

==========================  ==========================
Figure                      Value
==========================  ==========================
Tree skew (builder)         11.3 ps
Latency, slow, derated      159 to 204 ps
Setup WNS (slow)            +28.7 ps
Hold WNS (fast)             +9.95 ps
Hold buffers                1,367
Design area                 10,683 um2 (49%)
==========================  ==========================

Of the 2,697 hold buffers in the final layout (this run and run 005), 1,392
sit on scan inputs (SI), whose paths from the previous flop of the chain
are a wire alone, 637 on flop data inputs and 311 on SRAM inputs, which
need 50 ps of hold (55 ps with the 10% derate of their typical-only view).
The rest feed logic ahead of those inputs.
