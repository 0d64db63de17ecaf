.. ----------------------------------------------------------------------------
.. specification.rst - Allium-ED encoder specification
.. ----------------------------------------------------------------------------

.. |W_MIN| replace:: 64
.. |W_MIN_MARGIN| replace:: 117

=========================
Allium-ED Specification
=========================

Allium-ED is the phase-only error-diffusion encoder of a holographic near-eye
display processor. It turns complex hologram fields of up to 4096 pixels by
4080 rows into 4-bit codes for two 16-level phase modulators, one per eye. The
block is built in ASAP7 and runs at 1.125 GHz from its own PLL. Each eye has a
256-bit ingress stream of complex samples and a 128-bit egress stream of codes.
The port-level behaviour, the stream formats and the reset timing are given in
the Allium-ED Interface Specification. The reference model in
``model/ed_model.py`` implements section 2 bit for bit. Release 1.1 adds a
horizontal mirror of each eye's codes, which section 15 describes.


1. Function
===========

A sub-field is one color of one sub-frame of one eye. Within a sub-field every
sample, plus the error diffused to it from its neighbours, is quantized in
raster order to the nearest of 16 unit-amplitude phase levels, by the rule of
section 2.3. The complex error is spread 7/16 to the right neighbour and 3/16,
5/16 and 1/16 to the lower-left, lower and lower-right neighbours. Sub-fields
are independent, so no error crosses a sub-field boundary.

The design has two levels. The partition ``ed_part`` is hardened once and placed
four times. The left eye uses ``u_part_nw`` and ``u_part_sw``, the right eye
``u_part_ne`` and ``u_part_se``. A scheduler at the top deals whole sub-fields
to the two partitions of an eye.

The top ``allium_ed`` contains the following units.

===================  ==========  ==================================================================
Unit                 Copies      Function
===================  ==========  ==================================================================
``ed_ingress``       2           register slice at the north-edge pins, splits configuration beats
                                 from sample segments
``ed_sched``         2           assigns sub-fields to partitions, holds the input credits
``ed_cfg``           2           geometry and code-table registers, one snapshot per sub-field
``ed_spine_pipe``    as needed   register stages on the spine buses to and from the partitions
``ed_egress``        2           merges an eye's two code streams, maps codes, drives ``m_axis``
``ed_clk_rst``       1           test-clock muxes, strap registers, reset synchronizers
``ed_pll``           1           PLL macro
===================  ==========  ==================================================================

The partition contains the following units. ``LANES`` is 4 in ``ed_pkg``, and
every figure in this document is given for 4.

================  =======  ==========================================================
Unit              Copies   Function
================  =======  ==========================================================
``ed_in_buf``     1        writes segments into the four input SRAMs, returns credits
``ed_lane``       LANES    four interleaved rows through the four-cycle error loop
``ed_quant``      LANES    level decision of section 2.3, inside the loop
``ed_err_row``    1        holds the error row between row groups in four SRAMs
``ed_code_asm``   1        collects 32 levels per code segment, sends with credits
================  =======  ==========================================================


2. Number formats
=================

2.1 Samples, levels and errors
------------------------------

A sample x has signed 16-bit I and Q components. Unit amplitude is 8192 LSB.
Level k (0 to 15) lies at angle 2πk/16, and its components are
round(8192·cos) and round(8192·sin), rounded half away from zero. The level
table is given below.

=====  =====  =====  =====  =====  =====  =====  =====  =====
k      0      1      2      3      4      5      6      7
=====  =====  =====  =====  =====  =====  =====  =====  =====
LI     8192   7568   5793   3135   0      -3135  -5793  -7568
LQ     0      3135   5793   7568   8192   7568   5793   3135
=====  =====  =====  =====  =====  =====  =====  =====  =====

=====  =====  =====  =====  =====  =====  =====  =====  =====
k      8      9      10     11     12     13     14     15
=====  =====  =====  =====  =====  =====  =====  =====  =====
LI     -8192  -7568  -5793  -3135  0      3135   5793   7568
LQ     0      -3135  -5793  -7568  -8192  -7568  -5793  -3135
=====  =====  =====  =====  =====  =====  =====  =====  =====

An error e has signed 14-bit I and Q components with the same LSB, saturated
to the range -8192 to 8191.

2.2 Diffused value
------------------

Each weighted term is computed per component with an arithmetic shift, which
rounds toward minus infinity::

    T_w(e) = (w·e) >>> 4 = floor(w·e / 16), for w in {7, 3, 5, 1}

The diffused value of pixel (p, r), column p and row r within the sub-field, is
the exact integer sum, per component::

    v(p, r) = x(p, r) + T7(e(p-1, r)) + T3(e(p+1, r-1)) + T5(e(p, r-1)) + T1(e(p-1, r-1))

The error of every pixel outside the sub-field (p < 0, p ≥ W or r < 0) is 0.
The sum fits 17 bits, since its magnitude is at most 32768 + 8192 = 40960.

2.3 Quantizer
-------------

The quantizer folds v into the first octant, compares the ratio of its minor
to its major component against tan(11.25°) and tan(33.75°), and unfolds the
result. The two constants are 1629 = round(8192·tan 11.25°) and
5474 = round(8192·tan 33.75°). These comparisons and the floor of section 2.2
are the only rounding and tie rules of the design.

1. aI = abs(vI) and aQ = abs(vQ).
2. If aI ≥ aQ the major component is aI, the minor aQ and the axis I.
   Otherwise the major is aQ, the minor aI and the axis Q.
3. t = 0 if 8192·minor ≤ 1629·major, else t = 1 if 8192·minor ≤ 5474·major,
   else t = 2. This rule defines the level. Because 1629 and 5474 are
   rounded, a value within 0.004 degrees of a boundary can take the farther
   level, less than 1 LSB farther away (about 1 value in 10,000).
4. m = t on axis I, and m = 4 - t on axis Q.
5. With sI = (vI < 0) and sQ = (vQ < 0), the level is k = m for neither sign,
   8 - m for sI alone, 8 + m for both, and (16 - m) mod 16 for sQ alone.

Note that v = 0 gives k = 0, and abs(vI) = abs(vQ) > 0 gives the diagonal
levels 2, 6, 10 and 14.

2.4 Error and code
------------------

The error of the pixel is e(p, r) = sat14(v - L[k]) per component. Its code is
TABLE[color][k], a 4-bit value from the table of the sub-field's color.


3. Geometry
===========

The sub-field geometry is limited as given in the following table. A
configuration outside these limits is discarded at the ingress.

===================  ================================  ==================================
Quantity             Legal values                      Reason
===================  ================================  ==================================
width W              multiple of 32, |W_MIN| to 4096   code segments of 32, section 4.3
height H             multiple of 16, 16 to 4080        whole row groups, 12-bit field
rows in flight       16 per partition                  4 x LANES
===================  ================================  ==================================

Row r belongs to row group g = r div 16 and row slot i = r mod 16, which is
processed by lane i div 4 in its lane slot i mod 4. An input segment holds 8
consecutive samples of one row, so a row has W/8 segments, and a code segment
holds 32 codes, so a row has W/32 code segments. The mission field of 3840 x
2160 fits both limits (2160 = 135 x 16).


4. Lane pipeline and error loop
===============================

4.1 Stages
----------

A lane holds four rows in flight. Lane slot j is processed in the cycles equal
to j modulo 4, so each row advances one pixel every four cycles and the lane
retires one pixel each cycle. The error loop has exactly four register stages,
listed below.

=====  ======================================================================
Stage  Work
=====  ======================================================================
S0     v = x + T7(e_left) + T3(e_up_right) + the older down terms, summed ahead
S1     octant fold: signs, abs(vI) against abs(vQ)
S2     constant products and compares that give k
S3     e = sat14(v - L[k]) and the weighted terms of e
=====  ======================================================================

Work that does not depend on the newest error is kept out of the loop. The
down terms T5(e(p, r-1)) and T1(e(p-1, r-1)) are summed before S0, and only the
newest down term T3(e(p+1, r-1)) and the left term T7(e(p-1, r)) enter at S0.
Because the weights use floor division of each product, the terms must be
formed from e itself, never from separately rounded parts of v and L[k].

4.2 Row skew and lane handoff
-----------------------------

Row r+1 processes pixel p one cycle after row r processes pixel p+2. Rows of a
group therefore start 9 cycles apart, and row slot i processes pixel p in
cycle 4W·g + 9i + 4p after the start of the sub-field, stalls aside. Within
a group the error of (p+1, r) leaves S3 at the end of cycle 9i + 4p + 7 and is
needed at S0 of row r+1 in cycle 9i + 4p + 9, so one cycle is spare.

The last slot of lane k hands its error to the first slot of lane k+1, which
follows it with the same 9-cycle skew as any two neighbouring rows. The
handoff between neighbouring lanes may therefore hold at most one register,
the spare cycle, and the lanes are placed side by side in chain order.

4.3 Error-row buffer and smallest width
---------------------------------------

The error of the last row of a group (slot 15) is written to the error-row
buffer, and the first slot of the next group reads it back. The first group of
a sub-field reads zero instead, because the buffer still holds errors of the
previous sub-field and is never cleared by reset.

Slot 15 of group g writes e(q, 16g+15) at about cycle 4W·g + 135 + 4q + L,
where L is the loop and word-packing latency. Slot 0 of group g+1 needs that
error for pixel q-1 at cycle 4W·(g+1) + 4(q-1), less its read-ahead R. The
buffer is written before it is read when 4W > 139 + L + R. The 4-pixel words
make L + R a few tens of cycles, so W = 32 fails (128 < 139) and the smallest
legal width is |W_MIN|, which leaves |W_MIN_MARGIN| cycles for L + R. The
opposite order always holds, because slot 0 reads an entry 139 + L + R cycles
before slot 15 overwrites it.

4.4 Stalls
----------

A stall stops every lane of the partition together, which keeps the skew of
section 4.2 intact. The partition stalls when a lane would read an input
segment that is not completely written yet, or when its code queue is full.
Because all lanes stop together, the segments of one row complete in column
order, and the last segment of a sub-field (row H-1, column W/32-1) completes
last, at least 9 cycles after any other.


5. Memories
===========

Each partition holds 8 SRAMs, so the die holds 32. All are ASAP7 fake macros
with a typical Liberty view only, so every timing and power figure that rests
on them is an estimate. Their roles are given in the following table.

========================  =====================  ============  ==========  ===============================
Role                      Macro                  Size (um)     Per part.   Content
========================  =====================  ============  ==========  ===============================
input segments            ``fakeregfile_64x64``  8.36 x 28.0   4           4 segments of each of 16 rows
error row                 ``fakeram_256x128``    16.72 x 84.0  4           four 14-bit I/Q errors a word
========================  =====================  ============  ==========  ===============================

5.1 Input buffer
----------------

Row slot s is stored in SRAM (s div 4) mod 4 at address
(s mod 4)·16 + (col mod 4)·4 + w. Word w (0 to 3) of a segment holds samples
2w in bits [31:0] and 2w+1 in bits [63:32], each with I in its low 16 bits. At
LANES = 4 every lane therefore reads only its own SRAM, and each SRAM holds 4
rows x 4 segments x 4 words = 64 words. A segment arrives as 256 bits in one
cycle and is written from one staging register per SRAM over four cycles.

5.2 Error-row buffer
--------------------

Error word w holds the errors of pixels 4w to 4w+3 and is stored in SRAM
w mod 4 at address w div 4. Four SRAMs of 256 words hold 1024 words, or 4096
pixels, which is the largest width. Each word uses 4 x 28 = 112 of its 128
bits. The order of the four errors within a word is internal to ``ed_err_row``.

5.3 Access rates
----------------

A partition retires 4 pixels per cycle, so it consumes one input segment every
2 cycles and writes and reads one error word every 16 cycles. The resulting
load on each SRAM is given below.

==========================  ===========================================  ==========
Port                        Rate per SRAM                                Busy
==========================  ===========================================  ==========
input SRAM, write           one segment (4 words) per 8 cycles, at most  50%, peak
                            one per 4 cycles                             100%
input SRAM, read            one word every 2 cycles                      50%
error-row SRAM, one port    one write and one read every 64 cycles       3%
==========================  ===========================================  ==========

5.4 Conflict-free access
------------------------

The input SRAMs are two-port, and their two ports never address the same word
in the same cycle. A segment is written only with a credit for its row slot,
and that credit is returned only after the lane has read the last word of the
segment that the new one replaces. A segment is read only after all four of
its words are written, which the stall rule of section 4.4 enforces. On the
read port row slot i needs a word in cycles 9i + 8q, and for the four slots
of one lane these fall in four different phases modulo 8, so one read per
cycle suffices. On the write port the scheduler sends at most one segment per
SRAM in any 4 consecutive cycles, so each staging register is free before the
next segment arrives.

The error-row SRAMs are single-port. Across the four of them there is one
write and one read in every 16 cycles. Because 4W is a multiple of 16, the
phases of the write and of the read within the 16-cycle frame do not depend on
W, and the partition issues them in different phases, so the port never
receives both in one cycle. The same word is written and read at least
|W_MIN_MARGIN| cycles apart (section 4.3).

5.5 Models
----------

The kit's behavioural models of both macros are not usable: the two-port model
has other ports, and the single-port model ORs each write into the old word and
reads X when not enabled. The project's own models in ``models/`` take the
kit's module and pin names and follow the LEF and Liberty. The wrappers
``ed_sram_2p_64x64`` and ``ed_sram_1p_256x128`` hold read data from the cycle
after a read until the next read, and a write leaves the read data unchanged.


6. Throughput
=============

Each partition retires LANES pixels per cycle, so the block retires 16 pixels
per cycle, or 18.0 Gpx/s at 1.125 GHz. The statement of work (section
Function) needs 3840 x 2160 pixels x 3 colors x 2 sub-frames x 120 Hz x 2 eyes
= 11.94 Gpx/s, or 10.6 pixels per cycle, so the margin is 51%. Each eye
delivers one 8-sample beat per cycle, and the beat-by-beat interleave of its
two sub-fields gives each partition one beat every 2 cycles, which matches its
4 pixels per cycle. At LANES = 5 the ingress still limits an eye to 8 pixels
per cycle, and the four input SRAMs can no longer hold 4 segments of each of
20 rows, so 5 adds cells but no throughput.

Flow control does not limit this rate. A row consumes one input segment every
32 cycles, so the 4 input credits of a row slot cover 128 cycles of lookahead,
against a credit round trip of about 16 cycles through the boundary registers,
the scheduler and the staging register (estimate). A partition produces one
code segment every 8 cycles on average, so its 4 output credits cover a round
trip of up to 32 cycles, against about 8 through the egress buffer (estimate).

With source and sink at full rate, a sub-field takes W·H/4 + 149 to 151 cycles
from its first segment to its tlast, so 3840 x 2160 takes about 2,073,750
cycles (1.84 ms) in one partition. An eye needs 720 sub-fields per second, or
360 per partition, so each partition is busy 66% of the time.

The workload run of the testbench prints ``FIGURE pixels_per_cycle N``, where N
is the pixels retired at both egress ports divided by the core cycles from the
first ingress beat to the last egress beat, with two interleaved sub-fields per
eye. The goal ``throughput_gpx_s`` is N x 1.125 and must be at least 11.9.


7. Clocks, modes and resets
===========================

7.1 Clocks
----------

The design has three clocks, given below. The core clock is also driven out on
``clk_core_out`` for the source and sink of both streams.

==============  =================  =========  ===========  ==================================
Clock           Source             Period     Modes        Reaches
==============  =================  =========  ===========  ==================================
``clk_core``    ``u_pll/CLK_OUT``  0.8888 ns  func         core logic, partitions,
                                                           ``clk_core_out``
``ref_clk``     port ``ref_clk``   20 ns      func, shift  PLL reference pin, strap registers
``test_clk``    port ``test_clk``  10 ns      shift        every scan flop, through the muxes
==============  =================  =========  ===========  ==================================

``ref_clk`` and ``clk_core`` are asynchronous. No data crosses between them.
The straps are sampled on ``ref_clk``, and LOCK only clears the core reset
synchronizer asynchronously.

7.2 PLL
-------

The PLL ``ed_pll`` has the pins REF_CLK, CFG[11:0], CLK_OUT and LOCK, and the
supply pins VDD_PLL and VSS_PLL. Its configuration fields are given below.

=========  ===========================  ===========
Bits       Field                        Mission
=========  ===========================  ===========
CFG[5:0]   feedback divider N           45
CFG[9:6]   reference divider M          2
CFG[10]    reserved, 0                  0
CFG[11]    enable                       1
=========  ===========================  ===========

The output frequency is f_ref·N/M = 50 MHz x 45 / 2 = 1.125 GHz, so the mission
straps are ``pll_cfg = 12'h8AD``. In the project's model LOCK rises 32 REF_CLK
cycles after enable with N and M at least 1 and CFG stable, and any change of
CFG or a disable drops LOCK at once. CLK_OUT is held low while LOCK is low.

7.3 Modes
---------

The design has two modes, each with its own constraints at each level.

=========  ===========  =========  ==========================================
Mode       test_mode    scan_en    Clocks
=========  ===========  =========  ==========================================
func       0            0          ``clk_core``, ``ref_clk``
shift      1            1          ``test_clk``, and ``ref_clk`` at the PLL
=========  ===========  =========  ==========================================

``test_mode`` is static and may change only while both resets are asserted.
With ``test_mode`` at 1 the core mux (ahead of the spine trunk) and the
reference mux (beside the PLL) select ``test_clk``.

7.4 Resets
----------

Each clock domain has its own reset pin. The port-visible effect of each reset,
its minimum length and its release timing are given in the interface
specification, section 5.

The reference reset synchronizer is asserted asynchronously by ``rst_ref_n``
and released after two ``ref_clk`` edges. It resets the strap registers
synchronously to 0, which disables the PLL.

The core reset synchronizer is cleared asynchronously by
``rst_core_n & rst_ref_n & (pll_lock | test_mode)`` and released on
``clk_core``. It must be cleared asynchronously because a synchronizer clocked
by a stopped clock would never see lock fall. In test mode LOCK is ignored,
because the core then runs on ``test_clk``. Releases 1.0 to 1.2.1 take the
``rst_ref_n`` term by an ECO on their final tops (section 19).

ASAP7 scan flops have no asynchronous reset, so the synchronized reset is
distributed to every unit and partition as a registered synchronous reset, in
at most 8 stages. The ingress leaves reset last, so that no segment reaches a
partition that is still in reset.

No registered stage moves while the clock is stopped. After the synchronizer
releases, a hold counter (cleared with the synchronizer) therefore holds the
core reset for RESET_HOLD = 64 core cycles. The count must exceed the deepest
registered reset path (8 stages) plus the return latency from a partition to
the top (its output register, the top's input register and up to two spine
stages, 4 cycles), so that no stale code segment or credit reaches a top
register that has already left reset. 64 is five times that sum.

The stream handshake outputs are forced low by ``port_open``, the AND of the
registered counter-done flag and the synchronizer output. They fall at once
when either reset is asserted or lock is lost, even with the clock stopped, and
rise only after the counter has expired.


8. Scan and clock gating
========================

Every flop is scanned except the stages of the synchronizers, which are listed
with their reason in the crossing scheme. A partition has four chains and the
top four, so the die has twenty (``scan_in[19:0]``, ``scan_out[19:0]``, split
as given in the interface specification). The chains are balanced within 10%
at each level, and no chain ends on the first stage of a synchronizer. They are
stitched by placement after a first global placement. At about 4,700 flops a
partition chain holds about 1,175 flops, so one load takes about 11.8 us at
100 MHz (estimate). ``scan_en`` is driven through a buffer tree.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``ed_clk_gate``, with their
test enable on ``scan_en``. The lane stall, the row code registers, the input
staging registers and the configuration registers are gated.


9. Floorplan
============

The outline is rectangular. The left eye's pair lies west and the right eye's
pair east of a vertical spine that holds the top logic. The partitions are
placed R0 (north-west), MX (south-west), MY (north-east) and R180 (south-east),
so every partition has its pin edge on the spine and its R0 south edge on the
channel between the pair.

9.1 Partition size
------------------

The partition outline is derived from the expected routed area at 52%
utilization, as shown below. Utilization is placed standard-cell area (taps
included, fill and decap excluded) plus macro area, over the core area. The
cell area is that of the first full-size synthesis (run 001).

=======================================================  =============
Item                                                     Area (um²)
=======================================================  =============
synthesized cells, 20,650                                3,281
scan flops in place of plain flops                       478
x 1.2 for repair, hold buffers and clock tree            4,511
SRAM hold buffers                                        290
taps                                                     93
4 x 64x64 (8.36 x 28.0) + 4 x 256x128 (16.72 x 84.0)     6,554
total placed                                             11,450
core area at 52%                                         22,020
=======================================================  =============

Two error-row SRAMs stacked (2 x 84.0 um) set the core height at 623 rows,
168.21 um, and 22,020 um² at that height gives a core width of 130.90 um. The
first routed layout at that width measured 48.9% (run 007), so the core was
set from its placed area of 10,760 um² to 123.01 x 168.21 um, and with a
2.16 um margin the partition is 127.33 x 172.53 um. The rebuilt layout
measured 51.95% (run 012).

The plan counted on about 26,000 cells for a partition and 13,000 for the
top's own logic. Synthesis of the current RTL gives 20,650 and 23,272 cells
(run 016).

.. include:: generated/cells.rst

The partition's standard cells, taps and fill aside, take 4,077 um² against
the planned 4,801 um² (4,511 um² after repair and the clock tree, plus the
SRAM hold buffers), so the allowance was not used up. With its taps and SRAMs
the routed partition places 10,750 um², which fills 51.95% of its core
(run 016).

Inside a partition the error-row SRAMs stand in two columns on the west
(outer) side. The outer column is mirrored, so both pin edges face a 14 um
channel that holds the error-row logic. The four input SRAMs stand near the
east (pin) edge, one beside each lane's band, with their pins facing west to
the lanes. The lanes lie between them in chain order, lane 0 in the north.
Every macro has its pins on its west edge on M4 and is turned so that this edge
faces the logic it serves.

9.2 Spine, channel and die
--------------------------

The spine is 80 um wide: the PLL's 40 um plus a 10 um halo on each side, plus
10 um on each side for the routes that pass the halo to the south-edge pins.
The channel between a pair is at most 12 um, the statement of work's limit,
and carries the egress bus and a clock branch to the side edge. The die is
therefore as given below.

=========  ===================================  ==========
Direction  Sum                                  Die (um)
=========  ===================================  ==========
width      127.33 + 80.03 + 127.33               334.69
height     172.53 + 11.88 + 172.53 + margins     357.48
=========  ===================================  ==========

The plan gave the top's own logic 13,000 cells. Synthesis gives 23,272
(run 016), 179% of the plan, and after routing the top holds 36,974 standard
cells, taps and fill aside. With the four partitions' 25,597 each the die
places 139,362 standard cells, taps and fill aside, against the statement of
work's estimate of about 117,000.

.. include:: generated/cells_top.rst

Most of the growth over the plan lies in the egress, the largest unit, whose
code buffers of 4 entries for each partition (148 bits an entry) hold 2,368
of its 3,312 flops, and in the repair of the routed layout. The repair adds
12,936 cells, most of them slew and hold buffers on the spine's long buses
(``u_pipe``), at the ingress registers behind the north-edge pins and on the
egress paths to the channel mouths. The top's cells lie in the spine beside
the PLL and halo and in the channels. The two south
partitions' input buses, about 2 x 305 wires, run the spine's length. On M5
(48 nm pitch) and M7 (64 nm pitch) at half their tracks they need about 34 um
of the spine's width. Beside the PLL and its halo only 2 x 10 um remain, so the
south partitions' pins lie on the part of their pin edge north of the halo.
A register stage is placed on the south pair's buses in the spine.

9.3 Pins
--------

The pin sides and their densities are given below.

===================================  ======================  =====  ==========================
Pins                                 Side                    Count  Density
===================================  ======================  =====  ==========================
``s_axis_l_*``, ``s_axis_r_*``       north, spine            572    7.2 per um, on M5
``clk_core_out``                     north, spine centre     1
``m_axis_l_*``                       west, channel mouth     154    12.8 per um, on M4 and M6
``m_axis_r_*``                       east, channel mouth     154    12.8 per um, on M4 and M6
test, reset, straps, ``ref_clk``     south, beside the halo  58
partition pins (each)                pin edge, spine side    471    about 45 um of M4
===================================  ======================  =====  ==========================

572 ingress pins on the 80 um spine need an average pitch of 0.14 um, which is
three M5 tracks, so they fit on M5 alone with a free track between any two.
The 154 egress pins of an eye fit the 12 um channel mouth at two tracks each
on M4 (48 nm) and M6 (64 nm), which give 125 and 93 places. A partition's 471
pins at two M4 tracks each take about 45 um of its 172.5 um pin edge, which
leaves room to keep the south partitions' pins north of the halo.

9.4 PLL and halo
----------------

The PLL (40 x 40 um, blocking M1 to M7) sits at the spine's south end on the
south edge. Its halo of 10 um is a hard placement blockage and a routing
blockage for the signal layers M1 to M7, with a pin-wide opening in front of
each PLL signal pin. Each opening is a dead end, so only the net of that pin
uses it. The core M7, M8 and M9 grid stays out of the PLL and its halo, so it
cannot short the PLL's M7 supply stripes.


10. Clock tree
==============

CLK_OUT leaves the PLL's north edge to the core test-clock mux just north of
the halo. A trunk on M7 and M6, with double width and double spacing, runs up
the spine to the die's centre, about 115 um above the PLL. There it splits
north and south to the partitions' clock pins (at the middle of each pin edge)
and east and west through the channels to the egress registers. The spine logic, the north-edge
ingress registers and ``clk_core_out`` tap the same structure. The budgets at
the slow corner, with the 5% late derate applied as sign-off reads them, are
given below.

=====================================  ========  =========  ======
Quantity                               Budget    Limit      Margin
=====================================  ========  =========  ======
PLL output to partition clock pin      260 ps
partition clock pin to its flops       280 ps
PLL output to any flop                 540 ps    595 ps     55 ps
skew over all flops, flat              80 ps     100 ps     20 ps
port registers against the top's mean  30 ps     sign-off
=====================================  ========  =========  ======

Without derate the insertion budget is 540 / 1.05 = 514 ps. Clock buffers may
be SLVT if a partition misses its share. The top's tree is balanced to the
partitions' internal latency as their timing views give it. Insertion and skew
are measured flat across both levels by the project's own script.


11. Power and IR drop
=====================

Partitions use M1 and M2 rails with M5 and M6 straps. Their M6 straps are
their supply pins, and the SRAM supply pins on M4 get a macro grid. The top
adds M7, M8 and M9 straps, and M8 and M9 carry power only. Each core rail has
its own bump array at a 50 um pitch, VDD and VSS interleaved about 35 um apart,
and each bump is an M9 supply pin 16 um long on its rail's M9 strap, because
the kit's rules allow no M9 shape wider than 2 um.

The arrays are set from the die's centre. VSS columns lie on the vertical
centre line and VDD columns 25 um off it, so each rail's columns are
symmetric and the mirrored east and west partitions see the same bumps. The
two rails' rows lie 12.5 um either side of the horizontal centre line and
mirror each other, so each rail has one edge row 16 um and the other 41 um
from the die's edge. Bumps that fall in the PLL keep-out are dropped where
no place half a pitch from every other bump remains, which leaves 40 VDD and
48 VSS bumps. The M8 straps run at 10 um, a fifth of the bump pitch, so the
centre of every bump lies on an M8 strap of its own rail. Sign-off feeds a
bump at its centre, and at a 12.5 um M8 pitch every VSS bump's current had
to run 6 um along its M9 strap first, which doubled the VSS drop. The PLL has its own
supply pair ``VDD_PLL`` and ``VSS_PLL``, fed by two dedicated bumps directly
above it, and its supply pins are M7 stripes across its top.

Static IR drop is shared between the levels, since their drops add. The split
of the 0.7 V supply is given below.

=========================  =======  ======
Level                      Limit    Drop
=========================  =======  ======
partition                  1.0%     7 mV
top                        2.0%     14 mV
core rail, summed          3.0%     21 mV
PLL supply pins            2.0%     14 mV
=========================  =======  ======

For IR analysis the macros draw the power given below. Sign-off adds these
figures to the power of each macro's Liberty view. The fake SRAM views carry
internal power of their own, so the SRAMs are given a build-time copy of their
Liberty view with the internal power removed, and the figures below are then
each SRAM's whole draw.

=====================  =====  ===============  ===========
Macro                  Count  Each             Total
=====================  =====  ===============  ===========
``fakeram_256x128``    16     3.0 mW           48.0 mW
``fakeregfile_64x64``  16     1.5 mW           24.0 mW
``ed_pll``             1      4.2 mW (6 mA)    4.2 mW
=====================  =====  ===============  ===========

At an expected 1.5 to 1.8 W/mm² over the 0.116 mm² die the core draws 175 to
210 mW, or up to 300 mA per rail, which is about 7 mA per bump for the 40
VDD bumps (estimate).


12. Timing budgets
==================

Setup is timed at the slow corner (SS, 0.63 V, 100 °C) and hold at the fast
corner, with 25 ps setup and 8 ps hold uncertainty and 5% OCV. The SRAM views
are typical only, so sign-off applies a 10% derate to them, and every figure
that rests on them is an estimate. The stage budgets that follow from the
0.8888 ns period are given below.

=======================================  ===================================  ===========
Path                                     Derivation                           Logic
=======================================  ===================================  ===========
flop to flop                             (888.8 - 25 - about 70 flop) / 1.05  about 750 ps
SRAM read to flop (estimate)             (888.8 - 25 - 240 - 25) / 1.05       about 570 ps
flop to SRAM input (estimate)            (888.8 - 25 - 55 - 45) / 1.05        about 725 ps
=======================================  ===================================  ===========

The SRAM figures use the views' 218 ps clock-to-output and 50 ps setup, each
derated by 10% to 240 ps and 55 ps.

The stream ports are timed against the core clock at the mean arrival of the
block's registers, which is the edge that ``clk_core_out`` presents at its pin.
The input and output delays, and the time they leave inside the block, are
given below.

===============  ===========  ========================================
Port group       Delay        Left to the block
===============  ===========  ========================================
``s_axis_*``     400 ps in    463.8 ps from pin to its first register
``m_axis_*``     480 ps out   383.8 ps from its last register to pin
===============  ===========  ========================================

Every partition port is registered on both sides of the boundary. Each side
gets about half the period, as given below.

========================  =====================================  =============
Partition ports           Constraint                             Inside
========================  =====================================  =============
inputs                    input delay 444 ps (half the period)   419 ps
outputs                   output delay 444 ps (half the period)  419 ps
========================  =====================================  =============

Hold across the boundary is met by the fast-corner repair, which must cover
the 30 ps port-register skew plus the 8 ps hold uncertainty.


13. Known risks
===============

The risks that the design carries and the runs that answer them are listed
below.

==========================================================  ================================================
Risk                                                        Answer
==========================================================  ================================================
the four-cycle loop must close under the 32% SLVT cap       stages of section 4.1, placed slow-corner timing
                                                            and the SLVT share at every run
the lane-to-lane handoff holds one register                 lanes adjacent in chain order, bit-exact
                                                            comparison with the model
the south pair's buses run the spine past the PLL halo      spine width, mid-spine stage, halo blockage and
                                                            the halo check
the clock root is far from the north pair and I/O           centre-fed trunk, flat insertion and skew check
ingress and egress pin densities (section 9.3)              two pin layers, pin order from the port registers
SRAM timing and power rest on typical-only views            10% derate, figures marked as estimates
==========================================================  ================================================


14. Reference model and test cases
==================================

The reference model (``model/ed_model.py``, Python 3, standard library only)
computes the level and code of every pixel of a sub-field exactly by section
2, the code segments of a sub-field, its ingress beats in the order of the
interface specification and the beat-by-beat interleave of two sub-fields.
``model/test_model.py`` checks it against hand-worked pixels and an
independent implementation. Its commands are given below.

=====================================================  =========================================================
Command                                                Result
=====================================================  =========================================================
``ed_model.py random DIR --width W --height H``        a random case with its expected files (``--seed``,
                                                       ``--amplitude``, ``--color``, ``--tag``)
``ed_model.py encode CASE OUT``                        the expected files of a case, written to OUT
``ed_model.py check CASE``                             recomputes a case and compares its stored files
``ed_model.py compare EXPECTED OBSERVED``              compares an egress dump with ``egress.hex``
=====================================================  =========================================================

The committed cases in ``tests/cases/`` are written by
``tests/cases/make_cases.py``. Each case is a folder of hex text files that
``$readmemh`` reads, with the files given below.

================  ==============================================================
File              Content, one hex word per line
================  ==============================================================
``geometry.hex``  W, H, color and tag
``tables.hex``    the code table of colors 0 to 2, level k at [4k +: 4]
``config.hex``    tdata of the configuration beat
``samples.hex``   tdata of segment (row, col) at line row·W/8 + col
``ingress.hex``   {tlast, tuser[26:0]} of every segment in ingress order
``levels.hex``    partition ``out_data`` of code segment (row, col) at line
                  row·W/32 + col
``egress.hex``    {tlast, tuser[22:0], tdata[127:0]} in raster order
================  ==============================================================

An egress dump for ``compare`` has the format of ``egress.hex``, one line per
transferred beat in the order seen.


15. Horizontal mirror (new in release 1.1)
==========================================

Release 1.1 can mirror the codes of each eye horizontally. The encoding of
section 2, the partitions and the port list are those of release 1.0, and the
change is made as a functional ECO on the routed top of release 1.0. Release
1.1.1 has exactly the function of release 1.1 and differs only in where the
code reversal sits and how the ECO is made (sections 15.3 to 15.5).

15.1 Function
-------------

Bit 13 of a configuration beat's tdata is the mirror flag M of its eye
(interface specification, section 2.2). Bits 15 and 14 stay ignored. A legal
configuration sets M together with the geometry and the tables, and a
discarded one leaves it unchanged. The snapshot of a sub-field holds M as it
holds the code table.

With M = 0 every code segment leaves exactly as in release 1.0. With M = 1
the segment that release 1.0 sends as column c leaves as column
W/32 - 1 - c with its 32 codes reversed, so ``tdata[4j +: 4]`` holds the code
of pixel 32c + 31 - j, and pixel x appears at W - 1 - x. The segments of one
row then leave in decreasing column, and tlast stays on the sub-field's last
segment, which is now row H - 1, column 0. Rows, tags, colors, the merge, the
credits, the release of a partition and the throughput of section 6 are
unchanged. After a core reset no configuration is in force, as in release
1.0, so M takes effect only from the next legal configuration.

15.2 Registers
--------------

The mirror adds the registers given below. Both are in ``ed_cfg`` and on the
top's scan chains.

===================  =================  =====  ==================================================
Register             Copies             Flops  Loaded
===================  =================  =====  ==================================================
``mirror_q``         one per eye        2      with ``width_q`` and ``tables_q``, by a legal
                                               configuration
``snap_mirror[p]``   one per partition  4      with ``snap_tag[p]``, when a sub-field opens on
                                               partition p
===================  =================  =====  ==================================================

The egress also needs the last code column, W/32 - 1. It is bits [8:2] of the
existing snapshot register ``snap_last_col``, which holds W/8 - 1, so no
register is added for it. At W = 4096 the 7-bit decrement that forms it wraps
to 127, which is the right value.

15.3 Where the mirror is applied
--------------------------------

The column is replaced where a segment is written from the egress input
register ``in_entry_q`` into its partition's code buffer. The snapshot of
that partition selects the mirror, and the new column is the last code column
minus the column, in 7 bits.

In release 1.1.1 the codes are reversed once per eye, after the two
partitions' heads are merged and mapped through the code table, on the
new-data side of the egress port register ``m_tdata``. The select is the
snapshot of the partition that the merge takes (``snap_mirror[sel]``). In
release 1.1 the codes were reversed with the column, ahead of each
partition's code buffer, which took four times 128 selects instead of two.

The top has no clock gates (those of section 8 are all in the partition), so
the code-buffer entries and the egress port register hold their value through
a multiplexer on D. A mirror on such a register's feedback would act again in
every cycle of a hold, and a segment held for one cycle by backpressure would
be mirrored twice and leave as in release 1.0 (Allium-ED Design Review, E1).
``in_entry_q`` is loaded in every cycle, so the column is replaced exactly
once. At the port register the reversal acts only when the register loads,
so a held segment keeps the order in which it was loaded. The snapshot of a
partition is fixed from the opening of its sub-field until the sub-field's
last code segment has left, so it is the right one for every segment in
flight. The port registers' outputs and their paths to the ports are not
touched.

The column subtractor (six carry stages, 330 ps at SS in run 017) stays on
the full-cycle path from ``in_entry_q`` to the code buffer. The paths into
``m_tdata`` had 83.5 ps of setup slack at SS in flat timing of the signed-off
1.0 top of run 018, too little for the subtractor but enough for one select (Allium-ED Design
Review, G1 and G3).

The top module changes as well, because in release 1.0 it passed on only the
configuration fields that 1.0 uses, and the egress had no port for the mirror
state. The RTL patch puts the logic in the same place as the ECO, so that the
registers of the patched RTL and of the changed netlist pair one to one.

15.4 ECO method
---------------

The RTL, testbench, reference model and scripts of release 1.0 stay as
committed. The patches in ``eco/mirror/`` (for ``ed_cfg``, ``ed_egress`` and
``allium_ed``), followed by those of the core reset clear (section 19), are
applied by make to a copy in the build folder, and the synthesis of the
patched RTL, the sign-off bench and the checks of release 1.1.1 read that
copy.

The ECO stage is a script that runs on the routed database before fill of
the 1.0 top with the core reset clear of section 19. Its steps are the
following:

1. The configuration and code-buffer registers are found by query.
2. Six scan flops are added, ``mirror_q`` for each eye and ``snap_mirror``
   for each partition. Their load enables are copied from the existing enable
   structure of the width and tag registers, and the flops are stitched into
   the top's scan chains.
3. For each partition a 7-bit subtractor with its select replaces the
   column. An inverter gives the select's inverse.
4. For each eye the port registers' load enable is found among the nets of
   their input logic by its value in three states of the egress registers,
   and ``sel`` is rebuilt from the occupancy counts and the last partition
   taken. 128 selects (AO22) then give port register j the D input of
   register 31 - j (same bit of the opposite code) when the merged head is
   mirrored and the registers load. Without a load each register keeps its
   own D, which is its hold path. The selects are driven by four buffers for
   each polarity, one for each group of registers that lie together.
5. The new cells are placed near the cells they drive, the code selects
   beside their port registers, and every cell of the start is fixed.
6. The touched nets are routed incrementally, and repair mends only what the
   change breaks, mainly with buffers on the select nets.
7. The layout is filled again by the finish step of release 1.0, and the
   database, DEF, netlist and GDS are written.

Release 1.1.1 is signed off with its own configuration, ``allium_ed_mirror``,
which includes the top's locked limits. Its frozen check takes the routed
database before fill as the start, and its equivalence checks compare the
ECO's netlist with the patched RTL.

15.5 ECO estimate
-----------------

The size of the change was estimated before the first ECO run, as given
below. The nets rerouted are the outputs of ``in_entry_q`` whose loads move
to the new gates, the new nets and the select trees. The ECO's sign-off
bounds the cells added and the nets rerouted at a quarter over the estimate,
for the repair and for the neighbouring nets that the router rewires, and
allows no start cell to be moved, resized or removed. The measured figures
are given in the release notes.

==============================================  ===========================
Item                                            Estimate
==============================================  ===========================
code reversal, AO22                             4 x 128 = 512
column select                                   4 x 7 = 28
column subtractor and select inverter           4 x about 20 = about 80
flops, ``mirror_q`` and ``snap_mirror``         6
load enable gates                               6
buffers added by repair on the select nets      about 40
cells added                                     about 670
nets rerouted                                   about 1,300
start cells moved or removed                    none
fill cells                                      re-added by the finish step
==============================================  ===========================

Release 1.1 measured 1,976 nets rerouted against the bound of 1,625
(run 018). The classes of that count, from a comparison of the start and ECO
DEFs (``scripts/eco_net_breakdown.py``), show what the first estimate left
out: about 270 buffers that the scan chain shares with the code buffer, most
of the 131 repair buffers, and 292 neighbours that the router rewired. The
bounds stay as stated above. Each later attempt was estimated by the same
classes before it ran, as given below for release 1.1.1.

=============================================  ===========  ================
Class of rerouted net                          Release 1.1  Release 1.1.1,
                                               (run 018)    estimate
=============================================  ===========  ================
new: driven by the ECO's gates and flops       672          about 466
new: driven by repair buffers                  131          about 30
changed: register outputs                      558          about 72
changed: register inputs (D nets)              0            256
changed: buffers shared with a scan input      280          about 14
changed: other buffer and logic outputs        14           about 6
changed: clock leaves                          5            6
changed: scan links and enables                24           about 30
neighbours whose wiring alone changed          292          about 250
nets rerouted                                  1,976        about 1,130
=============================================  ===========  ================

The 1.1.1 estimate counts 256 code selects, about 166 gates and flops of the
column, the mirror flags and their load enables, and about 44 gates of the
select trees and ``sel``, so about 500 cells are added with repair. The changed register outputs are the column bits of
``in_entry_q`` and of ``snap_last_col``, the occupancy counts and the last
partition taken, and the configuration bit. The changed register inputs are
the D nets of the 256 port registers, each of which gains the select of the
opposite code.


16. Area and power recovery (release 1.2)
=========================================

Release 1.2 has exactly the function of release 1.1.1. Both levels are laid
out again from the 1.0 RTL with the mirror patch of section 15, so the mirror
is no longer an ECO. The layout flow takes out repair that no limit asks for
and carries spare cells, and the partition's outline is derived again from
its routed area. The flow settings of release 1.2 stand in files of their own
(``flow/r12/``), so the scripts that build releases 1.0 and 1.1.1 are
unchanged.

16.1 Starting point
-------------------

The cells and workload power of release 1.1.1 are given below by class, from
the per-instance power of sign-off's run 021 (``make power-classes``). The
partition's figures are for one copy, and the top's are its own cells. The
partition's hold repair already used the kit's hold cells; the top's did not,
since its dont_use list takes out every ``xp`` cell.

=================================  ===============  ===============
Class                              ed_part          allium_ed 1.1.1
                                   cells, mW        cells, mW
=================================  ===============  ===============
clock tree and clock gates         275, 2.245       279, 3.890
flops                              6,557, 6.740     7,131, 9.228
hold buffers                       2,372, 0.302     3,798, 1.006
slew and setup repair              2,232, 0.512     9,354, 5.404
port buffers                       451, 0.196       745, 0.411
logic, ties and ECO                13,710, 2.837    16,311, 2.152
total                              25,597, 12.834   37,618, 22.091
=================================  ===============  ===============

Of the top's hold buffers, 3,516 lie on the ingress data path. Of its repair,
5,579 buffers were put in on global routes for nets that run into or over a
partition, which the repair sharpens although no slew or capacitance limit is
broken. Flops and the clock tree take 70% of the partition's standard-cell
power and 59% of the top's, and no measure below changes them.

16.2 Hold margin
----------------

The repair's own hold estimate, on global-route parasitics, was compared with
flat extracted timing of the die at FF and TT in both modes (``make
hold-gap``, run 022). The worst gap, endpoint by endpoint among those near the
margin, is given below with the margin that it gives, the gap plus 2 ps.

==================  ===================  ===================
Mode                ed_part              allium_ed
==================  ===================  ===================
func                8.7 ps (FF), 10.7    4.8 ps (TT), 6.8
shift               8.8 ps (TT), 10.8    5.4 ps (TT), 7.4
==================  ===================  ===================

The partition's largest gaps sit at the scan inputs of the lane ring
registers, whose chain hops crossed clock leaves, and repair never sees the
TT corner. Release 1.2 repairs the top's hold with a margin of 6.5 ps and the
partition's with 6.5 ps after its chains are restitched by leaf, and keeps
10 ps on the SRAM inputs, whose views are typical only. Flat hold after
routing decides whether these stand (section 16.6).

16.3 Measures and estimate
--------------------------

The estimate of each measure, written from run 021's classes before the
release 1.2 sign-off runs, is given below. A minus sign is a saving.

==========================================  ===============  ===============
Measure                                     ed_part          allium_ed
                                            cells, mW        cells, mW
==========================================  ===============  ===============
hold cells HB1 to HB4 in the top's repair   none             -1,900, -0.6
hold margin 6.5 ps                          -400, -0.05      -400, -0.1
scan chains restitched by clock leaf        -900, -0.05      -100, 0
no sharpening of nets over partitions       none             -5,000, -1.0
power recovery on global routes             0, -0.1          0, -0.1
spare cells                                 +250, 0          +300, 0
total                                       -1,050, -0.2     -7,200, -1.8
==========================================  ===============  ===============

With this estimate the die holds about 128,000 standard cells, taps, fill and
spares aside, against the target of 130,000, and draws about 146.8 mW in the
workload, against the target of 142.5 mW. The partition's estimate of
30.6 mW misses its target of 29.5 mW, since flops and the clock tree are
untouched.

The first layouts (run 023) changed the measures as follows. Power recovery
was taken back by repair and is not run. The partition's power was attempted
twice more, and both stay in the release: clock-gate inference in synthesis
(0.11 mW) and leaf buffers of BUFx8 at most (0.09 mW). Clock gates in the
top's synthesis saved 2.96 mW, but the tree builder left their registers 40
to 130 ps after the others, against the tree bounds, and the top stays
ungated. The top's route stage calls ``repair_design`` on global routes only
if a slew, capacitance or fanout limit is broken, and a load pin still over
its slew limit gets repeaters every 150 um back towards its driver, the
length that a BUFx4 drives on M5 within the 320 ps limit with room to spare.
At the buses' delay-optimum spacing, the square root of 2R(C_in + C_out) over
rc, BUFx4 on M5 (19.3 ohm and 0.17 fF per um) repeats every 25 um or so,
which is what setup repair builds where a path needs it.

16.4 Spare cells
----------------

Spare cells stand in groups on a square grid over each level's standard-cell
area, clear of the macros, their halos and the PLL's halo. A group holds two
``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one ``AO22x1``, one ``OA22x2``
and one ``BUFx2`` (all RVT), with every input on the group's own
``TIELOx1`` and every output open. The instances are named
``spare_NNN_KIND_I``, their tie cell ``spare_NNN_tie``, and repair may
neither size nor remove them. The groups are placed after the clock tree, so
they join no tree. The partition's grid pitch is 21.6 um (32 groups,
320 cells) and the top's 28 um (32 groups, 320 cells). No spare flops are
carried, because a flop without a clock or scan connection would be an
unclocked register at sign-off.

16.5 Outline
------------

The partition's core keeps its height of 168.21 um and takes its width from
release 1.2's routed cells and macros at 52%. The first release 1.2 layout at
the 1.0 outline held 20,618.6 um² of cells and macros at 52%, which gave
2,270 sites. With the clock gates and leaf buffers of section 16.3 the cells
shrank, and the width was found again at 2,264 sites (122.26 um), where the
routed layout fills 52.0%, 0.76 um narrower than release 1.0. The die
follows from the partition's abstract with the same channel (12 um), spine
(80 um) and PLL position, and the pins stay on the same edges in the same
order, so the die is 1.52 um narrower and release 1.2's hand-off LEF differs
from release 1.1.1's.

16.6 Results
------------

The measured figures of release 1.2, from the classes of sign-off's power in
run 024, are given below against run 021 (release 1.1.1). The partition's
figures are for one copy, and the top's are its own cells.

========================================  ================  ================
Class                                     ed_part           allium_ed
                                          cells, mW         cells, mW
========================================  ================  ================
clock tree and clock gates                511, 2.321        376, 4.000
flops                                     6,557, 6.631      7,131, 9.707
hold buffers                              1,053, 0.197      2,487, 0.264
slew and setup repair                     1,790, 0.504      4,617, 3.823
port buffers                              451, 0.214        776, 0.389
logic and ties                            13,877, 2.895     16,420, 2.465
spare cells and their ties                320, 0            320, 0
total                                     24,559, 12.762    32,133, 20.649
change from run 021                       -1,038, -0.072    -5,485, -1.442
========================================  ================  ================

The die holds 128,769 standard cells, taps, fill and spares aside, against
the estimate of about 128,000 and the target of 130,000. The top's cells
draw 1.44 mW less, close to the estimate of 1.8 mW, but the partition's draw
0.07 mW less, against an estimate of 0.2 mW, since its clock tree grew by
212 buffers and 24 gates: so the partition draws 30.76 mW against its
target of 29.5 mW and the die 147.9 mW against 142.5 mW. Both power targets
stay open after three attempts each, because flops and the clock tree and
gates draw 8.95 of the partition's 12.76 mW and 13.71 of the top's 20.65 mW,
and no measure of the plan changes them. Flat hold after routing reads at
least +7.4 ps at FF and TT in both modes, and sign-off's hold at least
+7.4 ps at either level, so the 6.5 ps margins stand. Flat setup at SS is
+39.7 ps. Every other figure is given in the release notes.

17. Tag interlock (release 1.2.1)
=================================

Release 1.2.1 makes one change of function, as a metal-only ECO on the spare
cells of the final release 1.2 top. A first segment whose tag is still
carried by a sub-field held in one of its eye's partitions waits in the
ingress slice until that sub-field's tlast segment has been transferred on
``m_axis``, and then opens as before (Allium-ED Interface Specification,
section 2.3, rule 2). On each eye's ``m_axis`` the code segments of two
sub-fields with one tag then never interleave. The partitions, the PLL and
every cell of the 1.2 top keep their places and sizes, and only the changed
nets are routed, on M2 to M5, so the wafers can be held before the first
metal.

17.1 Function
-------------

Each eye's scheduler already holds a first segment while both partitions are
busy. Release 1.2.1 adds the term ``inflight`` to that hold, where
``busy_q[p]`` is set while partition p holds a sub-field and ``snap_tag[p]``
is that sub-field's tag:

.. code-block:: text

   inflight = busy_q[0] & (snap_tag[0] == tag) | busy_q[1] & (snap_tag[1] == tag)
   hold     = first & (~any_free | inflight) | ~has_credit | sram_busy

The hold stops only a beat that is delivered, so a first segment that cannot
open is discarded at once. The partition is released, and ``busy_q``
cleared, when the sub-field's tlast has been transferred. The waiting first
segment then goes to the partition, and a full ingress slice takes its next
beat, at the edges given in the Allium-ED Interface Specification, section
2.3, rule 6. A source that rotates two or
more tags over sub-fields that finish in the order they opened never meets
the new hold, because a tag comes round again only after its old sub-field
has finished. The RTL change is ``eco/interlock/rtl.patch`` on the 1.2
sources, with its testbench and model changes beside it.

17.2 Readings on release 1.2
----------------------------

The figures below were read from the final 1.2 top and its sign-off with
``make r12-r121-slack-start``, on sign-off's extracted parasitics, before
the first ECO run, and read again with the same values on the rebuild of
run 027, whose layout has run 025's hashes.

The busy flags enter the hold cone of ``seg_ready`` and ``send`` at one cell
per eye. In eye 0 it is the B product of ``_28526_`` (AO331x1, at
143.9, 292.1 um), whose pins B1, B2 and B3 take ``busy_q[0]`` (the output of
``_28312_``), ``first`` and ``busy_q[1]`` (the output of ``_28506_``). In
eye 1 it is the OR on the A pins of ``_35080_`` (OA21x2, at 190.2, 288.6 um),
where A1 takes ``~first | ~busy_q[0]`` (net ``_18277_``, which also drives
the target select and stays on it) and A2 takes ``~busy_q[1]``, the flop's
QN net. Each of these pins reaches 1,202 endpoints, on the ingress side
(``seg_ready``) and on the scheduler's send side alike. The other loads of
``busy_q[0]``, the target select among them, are left alone.

The worst setup slack at SS through each pin, from the beat's registers and
from ``busy_q``, is given below in ps.

===========  ====================  ===============  ===============
Pin          Signal                From the beat's  From ``busy_q``
                                   registers
===========  ====================  ===============  ===============
_28526_/B1   busy_q[0]             no path          +237.3
_28526_/B2   first                 +258.9           no path
_28526_/B3   busy_q[1]             no path          +232.9
_35080_/A1   ~first | ~busy_q[0]   +248.4           +261.5
_35080_/A2   ~busy_q[1]            no path          +255.6
===========  ====================  ===============  ===============

The tag registers' own worst paths have +74.5 ps (eye 0) and +60.4 ps
(eye 1) at SS, and the snapshot registers' +565.2 and +606.2 ps. The
snapshots' QN nets settle at about 452 to 477 ps and the tags' inverters at
413 to 429 ps, against a required time of 722 to 741 ps at the five pins,
so the new branch has about 250 ps from the snapshots and the tag's own
paths stay the tighter limit. Hold at FF through the five pins is at least
+100.6 ps.

The spare groups nearest to each eye's scheduler stand in the two channel
columns beside the spine, eye 0's at x = 155 um and eye 1's at x = 183 um,
in rows at y = 238, 266, 294 and 322 um. Each group holds the kinds of
section 16.4, and every one of them was free. The groups used are given in
section 17.3.

Every net that the change touches lay in release 1.2 on M1 to M5 only, as
``reports/assignment.txt`` of the ECO lists net by net. The QN nets of the
tag, snapshot, busy and first registers run on M1 up to M3, M4 or M5, the
two busy inverters' outputs up to M5, the first flag's and ``_18277_`` up to
M3, and the groups' tie nets on M1 to M3. None lies on M6 or M7.

The estimate below is written by the assignment step before any net is
routed. The masks follow from the layers of the changed nets, since a
spare's pins are on M1 and its new wiring needs V1.

============================  ==================================================
Figure                        Estimate
============================  ==================================================
spares used                   31 of the 54 logic spares in the six groups
                              nearest the eyes
nets rerouted                 58: 31 new, 16 that gain a pin, 5 that lose one,
                              6 tie nets
masks changed                 V1, M2, V2, M3, V3, M4, V4, M5
masks kept                    every base layer, M1, V5 to M9
============================  ==================================================

17.3 Patch
----------

The patch is made by hand on the 1.2 netlist (``eco/interlock/patch.txt``)
at the five pins above, in the shallowest form that the polarities of the
netlist allow. A tag bit is compared from the snapshot flop's QN net and one
polarity of the tag, without an inverter in between:

.. code-block:: text

   OA22(~s, t, NAND(~s, t), NAND(~s, t))   = (s == t)
   AO22(~s, ~t, NOR(~s, ~t), NOR(~s, ~t))  = (s == t)

The tag reaches the compares through taps beside its registers (an INVx1 or
BUFx2 on the flop's QN net), so that the tag's own paths keep their loads.
With s0 and s1 the two partitions' tag matches, b0 and b1 the busy flags and
f the first flag, the new pins are:

==========  ==========================================  ===========================
Pin         New function                                Spare groups
==========  ==========================================  ===========================
_28526_/B1  b0 | s1, as NAND(~b0, NAND(s1 bits))        024 (compares), 026
_28526_/B2  f & (b0 | b1), as NOR(~f, NOR(b0, b1))      024, 026
_28526_/B3  b1 | s0, as OA22(b1, s0 bit 0, b1, bit 1)   022 and 026 (compares), 026
_35080_/A1  ~f | ~b1 & ~s0, as AO22                     023 (compares), 027
_35080_/A2  ~b0 & (~s1 | ~b1), as OA22                  025 (compares), 027
==========  ==========================================  ===========================

In eye 0 the product B1 & B2 & B3 gives f & (b0 & b1 | b0 & s0 | b1 & s1),
since a term s0 & s1 also needs b0 or b1 from B2. In eye 1, A1 | A2 gives
~f | ~(b0 & b1 | b0 & s0 | b1 & s1). The patch uses 31 spares in groups 022
to 027 (``eco/interlock/groups.txt``): 15 in eye 0 and 16 in eye 1. Before any
spare was assigned, the patched netlist was proved equivalent to a synthesis
of the patched RTL with the top's script and settings (``make
r12-r121-equiv-patch``, strict mode, scan_en held low, scan_out taken off
both). The patch with eye 1's A2 left on its old net is not equivalent
(``make r12-fault-r121-equiv-patch``).

17.4 ECO method
---------------

The ECO stage (``make r12-r121-eco``) runs on the final 1.2 top with the
core reset clear of section 19, in the order below.

1. That top's GDS, DEF and netlist and the 1.2 partition's GDS must match
   the recorded hashes (``eco/interlock/start.sha256``,
   ``runs/025_handoff_1.2.sha256``), or the stage stops.
2. Each gate of the patch takes the nearest free spare of its kind in its
   group. The assignment lists every changed net with its 1.2 layers.
3. The spares' inputs are taken off their tie nets and joined to the
   patch's nets, the spares' outputs to the new nets, and the five pins to
   their new nets. Spares keep dont_touch.
4. In a scratch session every net that keeps its pins is held as special
   wiring. A net that only gains a load keeps its wiring, and the router adds
   a branch. New nets, nets that lose a pin and tie nets are routed whole on
   M2 to M5.
5. The scratch wiring of the changed nets is spliced into the patched DEF,
   and a check refuses the splice if any segment of a kept net's old wiring
   is missing.
6. The finish step checks routing DRC and antennas on the spliced layout and
   on the start, and the ECO's findings must be the start's.

No cell is added, moved, resized or removed, fill included, so timing, slew
and hold are met with the spares alone.

17.5 Results
------------

The ECO's figures against its goals, from sign-off's run 027 on the 1.2.1
top, are given below beside release 1.2 (run 025).

====================================  ==============  ==============  ===================
Figure                                1.2, run 025    Goal            1.2.1, run 027
====================================  ==============  ==============  ===================
cells added, removed, moved, resized  -               none            none
nets rerouted                         -               at most 200     58 (estimate 58)
shapes changed on M6, V6, M7          -               none            none
shapes changed on M1                  -               none            56 VIA12 (open),
                                                                      mask equal
setup WNS, SS, sign-off               +41.6 ps        at least +25    +37.9 ps
setup WNS, SS, flat                   +39.7 ps        at least +25    +37.9 ps
hold WNS, every corner and mode       +7.4 ps         at least +2     +7.4 ps
port registers from the mean arrival  21.3 ps         at most 30      21.3 ps
top power, workload                   147.90 mW       at most 148.0   147.91 mW
bench_pixels_per_cycle                15.42           the same        15.42
top LEF                               -               equal to 1.2's  equal (hash)
====================================  ==============  ==============  ===================

The worst setup slack at SS through the five pins after the ECO, on
sign-off's parasitics (``make r12-r121-slack``), is given below in ps,
beside the readings of section 17.2.

===========  ===============  ===============
Pin          Release 1.2      Release 1.2.1
===========  ===============  ===============
_28526_/B1   +237.3           +77.2
_28526_/B2   +258.9           +90.7
_28526_/B3   +232.9           +70.4
_35080_/A1   +248.4           +37.9
_35080_/A2   +255.6           +73.5
===========  ===============  ===============

The worst path of the release now runs from eye 1's snapshot bit 0 through
the compare in group 023, the NAND in group 027 and the AO22 on A1
(+37.9 ps), and the tag registers' own worst paths keep +70.9 ps (eye 0)
and +54.8 ps (eye 1). Hold at FF through the pins is at least +113.2 ps,
and the hold of the tag registers' scan paths rose from +7.9 to +9.4 ps
with the taps' load. The release's worst hold (+7.4 ps) is untouched. A layer-by-layer XOR of the
two releases' top GDS (``make r12-check-masks-r121``) finds V1, M2, V2, M3,
V3, M4, V4 and M5 changed and every other layer equal. Sign-off's frozen
check counts 56 new VIA12 cuts as changes of M1, where the changed nets land
on the cells' M1 pins, and this item stays open with a reason in
``signoff/pending``: the merged M1 mask is equal, and a spare's open output
can't be reached without a VIA12.

18. Speed grade 1.25 GHz (release 1.3)
======================================

Release 1.3 runs the function of release 1.2.1 with the core clock at
1.25 GHz (period 0.800 ns) on new base layers, inside release 1.2's die and
partition outlines, pins, bump arrays, channel, spine, PLL position and SRAM
places, so the top's abstract equals 1.2's. Its function is that of 1.2.1.
A three-sub-frame display mode needs 3840 x 2160 pixels x 3 colours x
3 sub-frames x 120 Hz x 2 eyes = 17.92 Gpx/s. Release 1.2.1 gives 15.42 pixels per cycle x 1.125 GHz =
17.35 Gpx/s, and release 1.3 gives 15.42 x 1.25 = 19.28 Gpx/s.

18.1 Straps and latency
-----------------------

The PLL takes N = 50 and M = 2 (``pll_cfg`` = 12'h8B2), so its comparison
frequency stays at the reference's 25 MHz and the core runs at
20 ns x 2/50 = 0.800 ns. A chip that keeps release 1.2's straps (12'h8AD)
runs release 1.3 at 1.125 GHz. Release 1.3 adds no register on the path from
ingress to egress, so the workload keeps its 4,250 cycles and its 15.42
pixels per cycle. Any register that a later run adds outside the error loop
is stated here, with its latency, before that run.

18.2 Estimate
-------------

Before the first 1.3 layout, three layouts were timed flat at SS with 1.3's
constraints (``make timing-classes``, scripts/timing_classes.tcl): the final
1.2 partition with the final 1.2.1 top, both with sign-off's parasitics of
run 028, and a placed synthesis of 1.3's top with the final 1.2 partition.
The failing endpoints are counted by class in the table below. The four
partitions count four times, and the Vt content is that of the cells on each
class's ten worst paths.

===============================  =========  ======  ========  ============
Final 1.2 partition, 1.2.1 top   endpoints  WNS ps  TNS ps    LVT/RVT/SLVT
===============================  =========  ======  ========  ============
loop S0 (v)                      36         -28.0   -304.8    69/7/24 %
loop S1 (fold)                   0          -       -         -
loop S2 (level)                  32         -43.8   -1229.2   57/17/26 %
loop S3 (error)                  552        -47.1   -9590.4   52/14/34 %
partition, other lane registers  88         -32.4   -1100.0   49/18/33 %
partition, other units           0          -       -         -
SRAM reads                       0          -       -         -
SRAM writes                      0          -       -         -
clock-gate enables               0          -       -         -
partition ports                  0          -       -         -
scheduler hold cone              100        -50.9   -2150.8   42/48/10 %
spine and mid-spine stage        0          -       -         -
port registers, ingress          439        -49.1   -10797.6  7/45/47 %
port registers, egress           66         -20.0   -494.8    17/27/56 %
top, other                       0          -       -         -
all                              1313       -50.9   -25665.4
===============================  =========  ======  ========  ============

The worst hold-cone path runs from ``snap_tag`` through the interlock's
three x1 spare levels of release 1.2.1 to the ingress data registers. The
worst ingress path runs from ``s_axis_l_tvalid`` through the skid buffer's
load enable, which fans out to 256 registers, within the 375 ps that the
400 ps input delay and the uncertainty leave.

The placed 1.3 top, synthesized at 0.800 ns with the interlock in logic, has
no failing endpoint of its own. Its place stage reports a worst setup slack
of +52.2 ps with placement parasitics, and flat timing with ideal clocks and
no top parasitics gives the partition classes below, since the partition in
it is still the 1.2 one.

===============================  =========  ======  =======  ============
Placed 1.3 top, 1.2 partition    endpoints  WNS ps  TNS ps   LVT/RVT/SLVT
===============================  =========  ======  =======  ============
loop S0 (v)                      8          -15.7   -83.6    64/7/29 %
loop S2 (level)                  32         -39.6   -983.2   49/23/28 %
loop S3 (error)                  476        -44.1   -6193.6  50/12/38 %
partition, other lane registers  28         -25.7   -363.6   59/6/35 %
every other class                0          -       -        -
all                              544        -44.1   -7622.7
===============================  =========  ======  =======  ============

18.3 Measures
-------------

The measure of each class was chosen from this estimate, before the first
run.

===============================  ==========================================
Class                            Measure
===============================  ==========================================
loop S0, S2, S3, other lane      synthesis at 0.800 ns with every Vt, and
registers                        setup repair with Vt swap and sizing at
                                 placement and after the clock tree, up to
                                 the 32% SLVT cap; no RTL change while S1
                                 keeps slack and Vt and sizing close S2
scheduler hold cone              the interlock in logic, synthesized and
                                 placed with the scheduler; Vt and sizing
port registers, ingress and      Vt and sizing of the load-enable trees;
egress                           registers stay at the pins, and no
                                 register is added on a port
SRAMs, clock gates, spine,       none; watched at each stage
partition ports
===============================  ==========================================

Hold repair keeps release 1.2's margins and method, the clock trees keep
their bounds (30 ps in the partition, 20 ps on the top's leaves), and the
port registers stay within 30 ps of the mean arrival.

18.4 Results
------------

The first layouts (run 029) met 0.800 ns with no failing class in flat
timing, but the die held 135,869 cells against its 135,000, since the
placement repair of a 20 ps margin added about 360 cells a partition. With
that repair made to zero slack, and the tree stage's 15 ps margin kept,
both levels were laid out again (run 030). The top was laid out once more
with ``rst_ref_n`` in the core reset clear of section 7.4 (run 032), and
the partition came out unchanged. The table below gives flat timing of the
routed levels of run 032 at SS by class, against the estimate.

===============================  ======================  ======================
Class                            1.2 / 1.2.1 at 0.800    1.3, run 032
                                 failing, WNS ps         failing, WNS ps
===============================  ======================  ======================
loop S0 (v)                      36, -28.0               0, +39.1
loop S2 (level)                  32, -43.8               0, +36.7
loop S3 (error)                  552, -47.1              0, +27.8
partition, other lane registers  88, -32.4               0, +33.3
scheduler hold cone              100, -50.9              0, +38.2
port registers, ingress          439, -49.1              0, +7.9
port registers, egress           66, -20.0               0, above +40
every other class                0                       0, above +40
===============================  ======================  ======================

The worst ingress path runs from ``s_axis_r_tdata[1]`` through three hold
buffers of the top's repair into a port register whose clock arrives
75.6 ps ahead of the mean arrival at which the port is timed.

The SLVT share rose from 8.4% to 11.7% in the partition and from 1.9% to
7.5% at the top, against the 32% cap, and the loop needed no change of its
RTL. The other figures of release 1.3 are given in the Allium-ED Release
Notes, section 1.


19. Core reset clear of releases 1.0 to 1.2.1
=============================================

In every release the core reset synchronizer is cleared by
``rst_core_n & rst_ref_n & (pll_lock | test_mode)`` (section 7.4). Releases
1.0 to 1.2.1 keep their frozen RTL and take the ``rst_ref_n`` term by an ECO
on their final tops. The patch ``eco/ref_reset/rtl.patch`` is applied by
make to a copy of each release's sources, after the mirror's and the
interlock's patches, and the synthesis of that copy is the netlist that
sign-off compares with the layout. The mirror ECO of release 1.1.1 starts
from the mended 1.0 top, and the interlock ECO of release 1.2.1 from the
mended 1.2 top, so the change is made once in each pair.

19.1 Netlist change
-------------------

Synthesis made the old clear as one OA21 gate (A1 LOCK, A2 ``test_mode``,
B ``rst_core_n``), whose output reaches the RESETN pins of both synchronizer
flops through a chain of four or five repair buffers. Both ECOs AND that
output with ``rst_ref_n`` behind its input buffer, which already drives the
reference synchronizer, and move the chain's first buffer onto the result.
No other load changes.

=============  ==================  ==============================  ==========================
Release        Clear gate          New gate                        Place
=============  ==================  ==============================  ==========================
1.0            ``_39605_`` (OA21)  AND2x2, a new cell              (170.154, 52.380), 0.27 um
                                                                   from the OA21
1.2            ``_40835_`` (OA21)  AO22x1 spare ``spare_000_``     (155.628, 69.930), group
                                   ``ao22x1_6``, A1 = B1 = clear,  000 beside the PLL
                                   A2 = B2 = ``rst_ref_n``
=============  ==================  ==============================  ==========================

The path from ``rst_ref_n`` to the synchronizer takes the one-period bound
of ``rst_core_n`` (``constraints/ref_reset``), in the functional mode against
``clk_core`` and in the shift mode against ``test_clk``, as in release 1.3.

19.2 ECO method
---------------

The ECO of release 1.0 (``make reset-eco``) runs on the final 1.0 top after
its DEF, netlist and GDS are matched with the hashes of the release. The
fill within 1 um of the OA21, in its row and the rows above and below, is
taken out, the AND2 is legalized there with every other cell locked, and the
three nets that change (the clear, the buffered ``rst_ref_n`` and the new
net) are routed again. The gap is filled again, and the routed top without
fill is written as the start of the mirror ECO.

The ECO of release 1.2 (``make r12-reset-eco``) is metal-only and takes the
interlock's steps of section 17.4: the hand patch
(``eco/ref_reset/patch_1.2.txt``) is proved equivalent to the synthesis of
the patched RTL before the spare is assigned, the nearest free AO22 spare is
joined from its tie net, and the four changed nets are routed on M2 to M5 in
a scratch session and spliced into the 1.2 DEF. The interlock ECO then takes
the 1.2 top with this change as its start, and its spare assignment passes
over a spare that already drives a net.

19.3 Results
------------

The figures below are sign-off's, from run 034 on the four tops (the
mirror's and the interlock's ECOs made again on the mended tops).

====================================  ==============  ==============  ==============  ==============
Figure                                1.0             1.1.1           1.2             1.2.1
====================================  ==============  ==============  ==============  ==============
cells added                           1               661             0               0
nets rerouted                         3               1,468           4               58
start cells moved, resized, removed   none            none            none            none
shapes changed on M6, V6, M7          -               -               none            none
setup WNS, SS                         +35.6 ps        +31.2 ps        +41.6 ps        +37.9 ps
hold WNS, every corner and mode       +1.6 ps         +1.9 ps         +7.4 ps         +7.4 ps
top power, workload (estimate)        149.52 mW       149.63 mW       147.90 mW       147.91 mW
====================================  ==============  ==============  ==============  ==============

Sign-off's frozen check of the 1.2 top counts three new VIA12 cuts and one
gone as changes of M1, where the changed nets land on the spare's M1 pins,
as it does for the interlock (section 17.5). The merged M1 mask is equal
(``make r12-check-reset-masks``), and V1 and M2 to M5 are the masks that
change.
