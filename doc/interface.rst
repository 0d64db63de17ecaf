.. ----------------------------------------------------------------------------
.. interface.rst - ports, stream formats and reset behaviour
.. ----------------------------------------------------------------------------

===========================
Allium-ED Interface
===========================

Allium-ED has one ingress and one egress AXI4-Stream per eye, a PLL reference
clock, two reset pins, PLL straps and scan ports. Both streams of both eyes are
synchronous to the core clock ``clk_core``, which the block drives out on
``clk_core_out`` for the source and the sink. A transfer takes place at a
rising edge of the core clock at which tvalid and tready are both high. The
number formats, the geometry limits and the encoding itself are given in the
specification, sections 2 and 3, and the mirror of release 1.1 in its section
15.


1. Top-level ports
==================

The ports of ``allium_ed`` are given below. The left eye uses the ports ending
in ``_l`` and the partitions ``u_part_nw`` (index 0) and ``u_part_sw`` (index 1).
The right eye uses ``_r`` with ``u_part_ne`` (index 0) and ``u_part_se``
(index 1).

=========================  ====  =====  ==========  ================================================
Port                       Dir   Width  Clock       Use
=========================  ====  =====  ==========  ================================================
``ref_clk``                in    1                  50 MHz PLL reference
``test_clk``               in    1                  100 MHz scan shift clock
``rst_ref_n``              in    1      async       reference-domain reset, active low
``rst_core_n``             in    1      async       core-domain reset, active low
``pll_cfg``                in    12     ref_clk     PLL straps, tied to 12'h8AD (12'h8B2 in 1.3)
``test_mode``              in    1      static      1 selects ``test_clk`` for every functional clock
``scan_en``                in    1      test_clk    scan shift enable
``scan_in``                in    20     test_clk    chain inputs
``scan_out``               out   20     test_clk    chain outputs, low in the RTL
``clk_core_out``           out   1                  core clock for the stream neighbours
``s_axis_l_tdata``         in    256    clk_core    eight samples (section 2.1)
``s_axis_l_tuser``         in    27     clk_core    beat fields (section 2.1)
``s_axis_l_tvalid``        in    1      clk_core
``s_axis_l_tlast``         in    1      clk_core    ignored by the block
``s_axis_l_tready``        out   1      clk_core
``m_axis_l_tdata``         out   128    clk_core    32 codes (section 3.1)
``m_axis_l_tuser``         out   23     clk_core    segment fields (section 3.1)
``m_axis_l_tvalid``        out   1      clk_core
``m_axis_l_tlast``         out   1      clk_core    last code segment of a sub-field
``m_axis_l_tready``        in    1      clk_core
``s_axis_r_*``             ...   ...    clk_core    as ``s_axis_l_*``, right eye
``m_axis_r_*``             ...   ...    clk_core    as ``m_axis_l_*``, right eye
=========================  ====  =====  ==========  ================================================

The scan ports are split by partition as given below.

=============  =============  ==========
Bits           Chains of      Level
=============  =============  ==========
[3:0]          ``u_part_nw``  partition
[7:4]          ``u_part_sw``  partition
[11:8]         ``u_part_ne``  partition
[15:12]        ``u_part_se``  partition
[19:16]        top logic      top
=============  =============  ==========


2. Ingress
==========

2.1 Beat format
---------------

Every ingress beat carries the fields of ``s_axis_*_tuser`` given below.

========  ======  ===================================================================
Bits      Field   Meaning
========  ======  ===================================================================
[0]       kind    0 sample segment, 1 configuration
[1]       first   first segment of a sub-field
[3:2]     tag     sub-field tag, chosen by the source
[5:4]     color   0 to 2 (3 is malformed)
[17:6]    row     row within the sub-field, 0 to 4095
[26:18]   col     segment column, 0 to 511, covering pixels 8·col to 8·col+7
========  ======  ===================================================================

In a sample segment, sample s (0 to 7) is pixel 8·col+s and lies in
``tdata[32s +: 32]``, with I in ``tdata[32s +: 16]`` and Q in
``tdata[32s+16 +: 16]``.

2.2 Configuration beat
----------------------

A configuration is one beat with kind = 1. Its other tuser fields are ignored,
and its tdata holds the fields given below.

===================  ==================================================
Bits of tdata        Field
===================  ==================================================
[12:0]               width W
[13]                 mirror flag M (new in release 1.1)
[15:14]              0, ignored
[27:16]              height H
[63:28]              0, ignored
[64+64c+4k +: 4]     code of level k for color c (c = 0 to 2)
===================  ==================================================

A configuration with an illegal W or H (specification, section 3) is
discarded and leaves the registers as they were, M among them. A legal one
replaces the geometry, M and all three tables of its eye. It applies to every
sub-field whose first segment is accepted after it. A sub-field keeps the
geometry, table and M that were in force when its first segment was
accepted, until its last code segment has left on ``m_axis``. The two eyes
have separate configurations.

Release 1.0 ignored bit 13. A source written for release 1.0 that sets it
gets mirrored codes from release 1.1 and must clear it.

2.3 Sub-fields and acceptance
-----------------------------

Each eye can have two sub-fields open, one on each of its partitions. A beat
with tready high is accepted. A discarded beat is accepted and dropped without
any other effect. The rules below apply to each eye on its own.

1. After every core reset no configuration is in force, and every segment is
   discarded until a legal configuration beat has been accepted.
2. A segment with first = 1 opens sub-field ``tag`` if a configuration is in
   force, row = 0, col = 0, color ≤ 2 and ``tag`` is not already open.
   Otherwise it is discarded. When it can open but neither partition of the
   eye is free, it waits. From release 1.2.1 it also waits while a sub-field
   with the same ``tag`` is still held in one of the eye's partitions, until
   that sub-field's tlast segment has been transferred on ``m_axis``
   (rule 6). The free partition with the lower index is taken. The first
   segment is itself delivered as row 0, col 0.
3. A segment with first = 0 and ``tag`` open is delivered to that sub-field's
   partition if row < H and col < W/8, and discarded otherwise. Its color field
   is ignored. A segment with first = 0 and ``tag`` not open is discarded.
4. Sub-field ``tag`` closes, and the tag can be used again, when its segment
   with row = H-1 and col = W/8-1 has been delivered.
5. A delivered segment waits until the scheduler holds a credit for its row
   slot (row mod 16) on that partition, and until no segment for the same
   input SRAM ((row mod 16) div 4) of that partition was sent in the
   previous 3 cycles.
6. A partition is free again once the code segment with tlast of its
   sub-field has been transferred on ``m_axis``. Counted from the edge at
   which that tlast is transferred, a waiting first segment is sent to the
   partition at the second edge, and a full ingress slice takes its next
   beat at the third.

A beat that must wait (rules 2 and 5) waits in the two-entry ingress slice
behind the port, so it and the next beat are taken and tready is then low.
tready can also be low in other cycles while the ingress pipeline is full. The
malformed cases and their outcome are collected in section 7.

2.4 Ingress order
-----------------

The order of the segments within a sub-field is part of the interface.
Segments must arrive in increasing

    n = 4W·g + 32c + 9i,   with g = row div 16, i = row mod 16 and c = col,

with ties going to the lower i. This is the cycle at which the partition first
needs the segment. For W a multiple of 32 no two segments share n, so the tie
rule never applies in practice. For W = 64 the order starts (row, col) = (0,0),
(1,0), (2,0), (3,0), (0,1), (4,0), (1,1), (5,0). The first segment is row 0
col 0 and the last is row H-1 col W/8-1, which also closes the sub-field.

The two sub-fields of one eye should be interleaved beat by beat, because each
partition takes one beat every 2 cycles at full rate. Segments are placed by
their own row and col. A source that breaks the order can stall the stream
until a core reset, because a segment that waits for a credit blocks every
later beat of its eye.


3. Egress
=========

3.1 Segment format
------------------

Every egress beat is one code segment of 32 pixels, with the fields of
``m_axis_*_tuser`` given below.

========  ======  ==============================================
Bits      Field   Meaning
========  ======  ==============================================
[1:0]     tag     tag of the sub-field
[3:2]     color   color of the sub-field
[15:4]    row     row within the sub-field
[22:16]   col     code segment column, 0 to 127
========  ======  ==============================================

With M = 0 in the sub-field's snapshot, ``tdata[4j +: 4]`` holds
TABLE[color][k] of pixel 32·col+j, using the table of the snapshot, and tlast
is 1 on the last code segment of the sub-field (row H-1, col W/32-1) and 0 on
every other.

With M = 1 (new in release 1.1) each row is mirrored. The segment that M = 0
would send as column c is sent as column W/32-1-c with its 32 codes in reverse
order, so ``tdata[4j +: 4]`` holds the code of pixel W-1-(32·col+j). tlast is
then 1 on the segment of row H-1, col 0.

3.2 Merge and order
-------------------

Each partition has a 4-entry buffer at the top, and the eye's two buffers feed
one egress port. When both hold a segment, the buffer that did not supply the
previous segment goes first. When only one holds a segment, it goes, and
``m_axis_*_tvalid`` has no empty cycle while a buffer holds a segment. The
choice is made when the egress port register is loaded, so the segment that
``m_axis`` holds during a stall was chosen before it.

Within one partition the segments leave in the order in which they complete.
A checker may rely on two properties of that order: the segments of one row
leave in increasing col with M = 0 and in decreasing col with M = 1 (new in
release 1.1), and the segment with tlast is the last segment of its
sub-field. Any other order between rows is free. The reference model lists the
segments in raster order, and ``model/ed_model.py compare`` compares by tag,
row and col under exactly these two rules.

When the sink holds tready low, the buffers fill, the partitions stop, and then
the ingress stops with tready low. No segment is lost or repeated.


4. Partition ports
==================

The ports of ``ed_part`` are given below. Every port is registered inside the
partition and again at the top.

====================  ====  =====  ===========================================================
Port                  Dir   Width  Use
====================  ====  =====  ===========================================================
``clk``               in    1      core clock
``rst_n``             in    1      synchronous reset, active low, registered at the top
``cfg_start``         in    1      one-cycle pulse, a sub-field starts
``cfg_width``         in    13     W, held from ``cfg_start`` until the last code segment left
``cfg_height``        in    12     H, held likewise
``in_valid``          in    1      a segment
``in_data``           in    256    eight samples, ingress layout
``in_row``            in    12     its row
``in_col``            in    9      its segment column
``in_credit``         out   1      one input credit returned (pulse)
``in_credit_slot``    out   4      row slot of that credit
``out_valid``         out   1      a code segment
``out_data``          out   128    32 levels k, not yet mapped, pixel 32·col+j at [4j +: 4]
``out_row``           out   12     its row
``out_col``           out   7      its code segment column
``out_last``          out   1      last code segment of the sub-field
``out_credit``        in    1      one egress buffer entry freed (pulse)
``test_mode``         in    1      test mode
``scan_en``           in    1      scan shift enable
``scan_in``           in    4      chain inputs
``scan_out``          out   4      chain outputs, low in the RTL
====================  ====  =====  ===========================================================

4.1 Sub-field start
-------------------

``cfg_start`` comes in the same cycle as the sub-field's first segment or
earlier, and never while a previous sub-field is still in the partition.
``cfg_width`` and ``cfg_height`` are valid with it and are held until the
partition's out_last segment has been transferred on ``m_axis``.

4.2 Input credits
-----------------

The scheduler holds 4 credits for each of the 16 row slots of each partition,
64 in all, and all are present after reset. It sends a segment of row slot s
only with a credit of slot s, and takes that credit. The partition returns the
credit of slot s, as a one-cycle ``in_credit`` pulse with ``in_credit_slot``,
once its lane has read the last word of a segment of slot s. It returns at
most one credit per cycle. A credit that returns in the same cycle as a
segment of the same slot is sent is counted as well, so the count is
unchanged.

The scheduler also keeps two segments for the same input SRAM of one
partition ((row mod 16) div 4) at least 4 cycles apart. The partition then
needs only one 256-bit staging register per SRAM, which it writes into the
SRAM over 4 cycles.

4.3 Output credits
------------------

The partition starts with OUT_CREDITS = 4 after reset, sends a code segment
only with a credit, and gets one back for every ``out_credit`` pulse. The top
sends that pulse when an entry of the partition's egress buffer is freed. A
credit that returns in the same cycle as a segment is sent is counted as
well.


5. Clocks, straps and resets
============================

5.1 Clocks and straps
---------------------

``clk_core_out`` carries the core clock after the test-clock mux, so it
carries ``test_clk`` in test mode and stops low while the PLL is not locked.
The stream input and output delays (400 ps and 480 ps) are taken against the
core clock at the mean arrival of the block's registers, which is the edge
that ``clk_core_out`` presents at its pin.

``pll_cfg`` is registered on ``ref_clk`` and should be tied. A change acts as
a reset. LOCK falls at the ``ref_clk`` edge that registers it and rises 32
``ref_clk`` cycles later at the new period, and the ports then open as in
section 5.3. The mission value of each release is given below, with the core
clock that the 50 MHz reference then gives.

=============  ===========  ======================  ======================
Releases       ``pll_cfg``  Fields                  Core clock
=============  ===========  ======================  ======================
1.0 to 1.2.1   12'h8AD      enable, M = 2, N = 45   1.125 GHz (0.8888 ns)
1.3            12'h8B2      enable, M = 2, N = 50   1.25 GHz (0.800 ns)
=============  ===========  ======================  ======================

Release 1.3 tied to 12'h8AD runs at 1.125 GHz, which gives 17.35 Gpx/s at
15.42 pixels per cycle, below the 17.92 Gpx/s of the three-sub-frame display
mode (3840 x 2160 pixels x 3 colors x 3 sub-frames x 120 Hz x 2 eyes). At
1.25 GHz it gives 19.28 Gpx/s (Allium-ED Specification, section 18).
``test_mode`` may change only while both resets are asserted.

5.2 Effect of each reset
------------------------

Each reset pin serves its own clock domain. The effect of each reset alone and
of both is given below.

===============  ==========================================================================
Reset            Effect
===============  ==========================================================================
``rst_core_n``   Every core register is cleared: pipelines, credits, open sub-fields and
                 their partitions, the configuration and the egress buffers. Beats of
                 sub-fields in flight and code segments not yet transferred are lost. The
                 SRAMs keep their contents, which are never read before they are written
                 again. The PLL stays locked and ``clk_core_out`` keeps running.
``rst_ref_n``    The core is reset at once, as by ``rst_core_n``. At the next ``ref_clk``
                 edge the strap registers are reset to 0, so the PLL is disabled, LOCK
                 falls and CLK_OUT and ``clk_core_out`` stop low. After release the straps
                 are sampled again and the PLL locks anew.
both             The core is reset as above, and the later release governs.
===============  ==========================================================================

5.3 Length and release
----------------------

Each reset is asserted asynchronously. Its minimum length and the time until
the stream ports open after its release are given below. Core cycles are
counted as rising edges of ``clk_core_out`` after the later of ``rst_core_n``
high and LOCK high.

==========================  ==========  ====================================================
Reset                       Min. low    Stream ports open
==========================  ==========  ====================================================
``rst_core_n``              5 ns        after 66 to 74 core cycles
``rst_ref_n``               20 ns       LOCK after 34 to 36 ``ref_clk`` cycles, then 66 to
                                        74 core cycles
==========================  ==========  ====================================================

The core synchronizer has two stages and is followed by a hold counter of 64
core cycles, so no port opens before edge 66. The registered distribution of
the reset to the port's unit adds at most 8 cycles. ``s_axis_*_tready`` and
``m_axis_*_tvalid`` can first be high after edge 66 to 74, so the first
transfer takes place at edge 67 to 75. Because the counter gives every
pipeline, credit and handshake of the core its own 64 cycles of reset, a
pin only has to clear the synchronizer, and 5 ns does so with margin at any
clock state. ``rst_ref_n`` must span one ``ref_clk`` period so that its
synchronizer sees it at a clock edge. The reference synchronizer releases after
2 ``ref_clk`` edges, the straps are loaded at the next edge, and LOCK follows
32 ``ref_clk`` cycles later.

5.4 Port force
--------------

``s_axis_*_tready`` and ``m_axis_*_tvalid`` are forced low while the core is
in reset. They fall at once when ``rst_core_n`` or ``rst_ref_n`` is asserted
or LOCK falls, even while the clock is stopped, and rise only after the hold
counter has expired and the unit behind the port has left reset. No beat is
accepted or offered in between. A beat on ``m_axis`` that was offered but not
transferred when the reset came is withdrawn. A beat on ``s_axis`` is accepted
only at an edge where tready is high, so a beat in flight at the reset is not
accepted.

In the first cycle in which a port is open again, the ingress accepts a beat
as it would at any later time. Because rule 1 of section 2.3 applies, the
source must send a configuration beat before any segment, and every sub-field
starts again with its first segment.


6. Where requests meet
======================

The places where two requests can meet on one address or resource, and the
outcome of each, are given below.

============================================  ==============================================================
Requests                                      Outcome
============================================  ==============================================================
input SRAM, write port and read port on the   Never in one cycle. A segment is written only with a credit
same word                                     that was returned after the previous segment at that address
                                              was read, and a segment is read only after all four of its
                                              words are written.
input SRAM, two segments for one SRAM         The scheduler keeps them at least 4 cycles apart. The later
                                              one waits in the ingress slice (section 2.3, rule 5).
input SRAM, read port                         Only the lane that owns the SRAM reads it, in four different
                                              phases, so reads never meet.
error-row SRAM, single port                   One write and one read in every 16 cycles, in fixed different
                                              phases, so they never meet. The same word is written and read
                                              at least 117 cycles apart at the smallest width.
egress merge, both buffers hold a segment     The buffer that did not supply the previous segment goes first.
egress, segments of one partition             Completion order. Only the order of columns within one row and
                                              the tlast segment being last are fixed.
configuration beat and sub-fields in flight   Sub-fields in flight keep their snapshot until their last code
                                              segment has left. The new configuration applies to sub-fields
                                              whose first segment is accepted after it.
configuration of one eye and the other eye    No effect, each eye has its own.
new first segment while both partitions are   The beat and the next one are taken into the ingress slice
busy                                          (section 2.3), tready is then low, and every later beat of the
                                              eye waits until a partition is free. If neither open sub-field
                                              has delivered its last segment, the eye stalls until a core
                                              reset, so the source sends a new first segment only after the
                                              last segment of an open sub-field.
first segment with a tag that is open         Discarded. The open sub-field is not affected.
tag used again after it closed                Release 1.2.1: the new first segment waits in the ingress slice
                                              until the old sub-field's tlast segment has been transferred,
                                              so the code segments of two sub-fields with one tag never
                                              interleave on ``m_axis`` and a sink may key on the tag alone.
                                              A source that rotates two or more tags over sub-fields that
                                              finish in the order they opened never waits longer than in
                                              release 1.2. Releases 1.0 to 1.2: allowed at once, and both
                                              sub-fields carry the same tag on ``m_axis`` while the old one
                                              drains.
input credit returned and segment sent, same  Both are counted, the count is unchanged.
slot, same cycle
output credit returned and segment sent,      Both are counted.
same cycle
reset and a transfer in the same cycle        The transfer does not take place (section 5.4).
============================================  ==============================================================


7. Malformed input
==================

Every malformed beat is accepted and dropped, and never changes the state of
the block, except where the table below says otherwise.

===============================================================  =========================================
Beat                                                             Outcome
===============================================================  =========================================
any segment before the first legal configuration after reset      discarded
configuration with W or H illegal                                discarded, registers unchanged
configuration with nonzero bits in tdata[15:14] or [63:28]       accepted, those bits ignored
configuration with tdata bits 13 to 15 set, W and H legal        accepted, M = 1, bits 14 and 15
(new in release 1.1)                                             ignored
configuration with tdata bit 13 set and W illegal (new in        discarded, M and every other register
release 1.1)                                                     unchanged
first = 1 with row ≠ 0 or col ≠ 0                                discarded
first = 1 with color = 3                                         discarded
first = 1 with an open tag                                       discarded
first = 0 with a tag that is not open                            discarded
first = 0 with row ≥ H or col ≥ W/8                              discarded
first = 0 with color different from the sub-field's              delivered, color ignored
tlast set on any beat                                            ignored
segment out of the order of section 2.4, or repeated             delivered. Its sub-field's codes are
                                                                 undefined, and its code segments keep the
                                                                 tag, color, rows, columns, order and tlast
                                                                 of section 3, unless the eye stalls. The
                                                                 eye can stall until a core reset. The
                                                                 other eye is not affected.
===============================================================  =========================================

The rules after a core reset in mid-sub-field follow from the same table.
Every segment is discarded until a configuration has been accepted, and then
every segment of a sub-field is discarded until that sub-field's first
segment has been accepted.
