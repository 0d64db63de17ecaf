..
   ----------------------------------------------------------------------------
   002_top_place.rst - first placement of the top level
   ----------------------------------------------------------------------------

=================================
Run 002: top level placed
=================================

The top was synthesized with the partitions and the PLL as black boxes and
placed on a 344.6 x 357.5 um die, with an interim abstract of the partition
taken from run 001.

The first early sign-off run failed on ``input_delay/func: test_clk``.
Synthesis had mapped the behavioural test-clock mux to an OA222 that
included the consensus term ``clk_test & clk_func``, so ``test_clk`` still
reached the core clock network with ``test_mode`` held at 0. The mux was
rebuilt from an inverter and an AO22 cell instance, and the next run passed.

==========================  ==================================
Figure                      Value
==========================  ==================================
Cells (synthesis)           23,245, against the plan's 13,000
Flops                       7,125
Setup WNS (placed, ideal)   +62.4 ps
Hold WNS                    +17.1 ps
PLL halo                    clear (scripts/check_halo.py)
Channel width               11.88 um
Early sign-off              PARTIAL, no failure, both modes
==========================  ==================================

The top holds 1.8 times its planned cells. Most are registers that the
interface asks for: the ingress slices with their skid entries, the
partition boundary registers on the top side, the south pair's spine stage
and four-entry egress buffers for each partition (2,368 flops). Partition
timing inside the top is not judged until the routed partition views exist.
