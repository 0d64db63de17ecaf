.. ----------------------------------------------------------------------------
.. design_review.rst - review findings and the runs that cover them
.. ----------------------------------------------------------------------------

==========================
Allium-ED Design Review
==========================

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundary and the corners, the clock and power plans, and the design's own
hazards. Every finding but R12 changed the design. Later changes to the
architecture were reviewed the same way (L1 to L5), and the findings on what
had landed after the first full sign-off are C1 to C5. The mirror of release
1.1 was reviewed before its ECO ran (E1 to E5), and E2 needs no change. The
plan of release 1.1.1, which moves the code reversal, was reviewed the same
way (G1 to G4), and so was the plan of release 1.2, which lays both levels
out again for area and power (H1 to H5), and the plan of release 1.2.1,
which adds a tag interlock as a metal-only ECO on 1.2's spares (I1 to I3),
and the plan of release 1.3, the 1.25 GHz speed grade (J1 to J4).
Testbench runs are named as ``+test=NAME``, the project's own
flow checks by their script, and sign-off checks by their name. The mirror's
runs are those of its patched testbench.

1. Findings
===========

The findings, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The PLL loses lock in mid-traffic (or ``rst_ref_n`` is pulsed). With
       the clock stopped no registered reset stage moves. On relock the top
       leaves reset two edges after the synchronizer, before the partitions'
       boundary registers are cleared, so a stale code segment is offered on
       ``m_axis`` or a stale credit later lets a segment overwrite unread
       input.
     - high
     - A hold counter keeps the core in reset for 64 core cycles after LOCK
       and ``rst_core_n`` are both high, which is longer than the deepest
       reset path plus the return latency. The release time is specified.
     - ``+test=reset_ref``, ``+test=reset_both``, ``signoff`` gatesim (random
       start states)
   * - R2
     - With row slot s in input SRAM s mod 4, the four rows of one lane share
       one write port, which takes 16 words per rank. A partition then takes
       one beat in four cycles, 9.0 Gpx/s for the block (12.0 with two
       staging registers), under the 11.9 required.
     - medium
     - Row slot s lives in SRAM (s div 4) mod 4, so each lane owns one SRAM
       and each SRAM takes one segment per 8 cycles.
     - ``+test=workload`` (15.42 pixels per cycle)
   * - R3
     - An ingress rank of 4c + i has no row-group term and is not the order of
       need. Read with absolute rows, row 16 fills slot 0 while row 0 still
       needs its later segments and the partition stops for good. Read group
       by group, the first lane stalls at every group boundary.
     - medium
     - Segments arrive in the cycle of first need, n = 4W·g + 32c + 9i.
     - ``+test=workload``, ``+test=full_width``, ``+test=three_groups``
   * - R4
     - The outline was sized from synthesis at 0.12 um² per cell, but
       utilization is measured on the routed layout. Scan flops, repair, tree
       and SRAM hold buffers add 8 to 24%, so 136 x 136 um ends at 56 to 61%.
     - medium
     - The partition is sized from the expected routed area at 52%, which
       gave 135.2 x 172.5 um after the first synthesis (two stacked
       error-row SRAMs set the height), and is corrected after the first
       routed run.
     - ``scripts/check_utilization.py`` on every routed partition
   * - R5
     - Insertion budgets of 330 + 220 ps read 578 ps with the 5% late derate,
       and a realistic partition tree of 260 ps makes 620 ps derated, over the
       595 ps limit.
     - medium
     - Derated budgets of 260 ps (top) and 280 ps (partition), 540 ps in all,
       with SLVT clock buffers if a partition misses its share.
     - ``scripts/check_clock_tree.tcl``, ``signoff`` clocks
   * - R6
     - VDD and VSS sharing one 50 um bump array give each rail one bump per
       5,000 um². At 1.5 to 1.8 W/mm² the top drops about 2.6% with pad feeds
       and over 5% with point feeds, above its 2.0% share.
     - medium
     - Each rail has its own 50 um array, the two interleaved about 35 um
       apart, and every bump is a 16 um M9 pin along its rail's strap (the kit
       allows no M9 wider than 2 um).
     - ``signoff`` ir at the top, ``scripts/check_ir_sum.py`` (summed drop)
   * - R7
     - Sign-off adds the specified macro power to each macro's Liberty power.
       The fake SRAM views charge 1.345 pJ per clock edge, so a 256x128 reads
       about 6.2 mW and a 64x64 about 7.7 mW, and the drop is judged against
       about three times the required SRAM load.
     - medium
     - The SRAMs get a build-time copy of their Liberty view without internal
       power, so the specified figures are their whole draw.
     - ``signoff`` power (macro power per SRAM instance)
   * - R8
     - A routing blockage on M1 to M7 over the whole halo also blocks the
       PLL's own 15 signal pins, which then route open, and core M7 straps
       over the PLL short its M7 supply pins.
     - medium
     - A pin-wide dead-end opening in front of each PLL pin, and the core M7,
       M8 and M9 grid kept off the PLL and its halo.
     - ``scripts/check_halo.py``, ``signoff`` routing and lvs at the top
   * - R9
     - The throughput section gave 4 x LANES pixels per cycle per partition,
       but a partition retires LANES.
     - low
     - Corrected.
     - ``+test=workload`` (pixels per cycle figure)
   * - R10
     - At LANES = 5 the four input SRAMs cannot keep 4 segments of each row,
       and one beat per cycle per eye cannot feed 10 pixels per cycle.
     - low
     - The specification states that 5 adds no throughput and would need its
       own buffer layout. LANES stays at 4.
     - ``+test=workload`` if LANES is ever set to 5
   * - R11
     - The kit's model of ``fakeram_256x128`` ORs each write into the old
       word and reads X when not enabled, so a run that uses it sees wrong
       errors from the second row group on.
     - low
     - The project writes its own models of both SRAM macros.
     - ``+test=three_groups``, compared bit for bit with the reference model
   * - R12
     - The cell ceilings (52,000 and 26,000) are twice the estimates, and the
       size check allows 1.5 times that.
     - medium
     - Not changed. The cell counts of the statement of work are estimates,
       and synthesis settings alone move a count by half. The count is
       reported against 26,000 and 13,000 at every synthesis, and LANES is
       set to come nearest, without padding or cutting the function.
     - ``signoff`` size, and the cell count in the runs table
   * - L1
     - Both streams are synchronous to the core clock, but no port gave that
       clock to the source and the sink.
     - high
     - Handled: ``clk_core_out`` forwards the core clock from the tree. The
       stream budgets count from the mean clock arrival at the port
       registers, which is where the forwarded clock is tapped.
     - ``+test=workload``, ``signoff`` sdc and slack on the stream ports
   * - L2
     - A single credit count per partition let a row overwrite its own unread
       samples with only one sub-field in flight, because the credits of the
       other rows covered it.
     - high
     - Handled: 4 credits per row slot, returned with the slot number.
     - ``+test=single_subfield``, ``+test=backpressure``
   * - L3
     - After lock loss the stream ports could reopen as soon as the
       synchronizer released, before the registered reset had reached the
       logic behind them.
     - high
     - Handled: the port force is held until the hold counter has expired.
     - ``+test=reset_ref``, ``+test=reset_both``
   * - L4
     - A core reset in mid-sub-field left the ingress in an undefined state
       for the rest of that sub-field's beats.
     - medium
     - Handled: every segment is discarded until a configuration is accepted,
       and then until each sub-field's first segment.
     - ``+test=reset_core``, ``+test=malformed``
   * - L5
     - The geometry port of a partition could change while its previous
       sub-field was still being processed.
     - medium
     - Handled: ``cfg_width`` and ``cfg_height`` are held until the
       partition's last code segment has left.
     - ``+test=config_in_flight``
   * - C1
     - The nine development assertions were taken out of the partition RTL
       because sign-off's simulation from random start states fired them
       before reset, which left the partition units with no internal checks.
     - medium
     - The checks stand as testbench checkers bound into ``ed_in_buf``,
       ``ed_err_row`` and ``ed_code_asm``, each armed by its own flag once
       its unit's reset has been held for four edges, and the frozen RTL is
       unchanged. Sign-off's bench does not compile them, since its design
       check refuses a bench that reaches inside the design, so only the
       project's bench runs and the unit testbench carry them.
     - ``make check-checkers`` (each checker stops a copy with its planted
       fault, a clean copy passes), ``tests/run_bench.sh`` (12 runs, no
       checker fires)
   * - C2
     - The testbench notes said that two surviving mutants were proved
       equivalent, by runs whose scripts were not kept.
     - medium
     - The proofs are kept: mutant 18 of the top level's draw from reset with
       free inputs (k-step induction and PDR), mutant 27 from any common
       state, each beside a control mutant that must give a counterexample.
     - ``make formal-mutants`` (outside CI, about 4 minutes)
   * - C3
     - The size of the mission is about 117,000 placed cells, but only
       synthesized counts were reported, and the specification's planned
       sizes (13,000 cells for the top) no longer held.
     - medium
     - Placed standard cells after routing are reported for each level, with
       taps and fill apart and repair and clock-tree buffers included, the
       top's cells by unit, and the die's total. The specification's planned
       sizes give the measured ones beside them.
     - ``make cell-report`` on the signed-off build (run 016), Allium-ED
       Specification, section 9
   * - C4
     - Two margins are thin and must not be traded away by later changes:
       shift-mode hold at the typical corner, and the spread of the stream
       port registers' clock arrival about its mean against sign-off's 30 ps.
     - low
     - Kept as they are and reported in each sign-off run: in run 016 shift
       hold at TT is +2.0 ps (+2.6 ps in run 013) and the port registers lie
       within 21.5 ps of the mean (28.6 ps in run 014).
     - ``signoff`` slack and clocks, run 016
   * - C5
     - The top's VSS drop read 2.86% against its 2.0% share (3.53% summed
       against 3%), twice VDD's. Sign-off feeds each bump at its centre, and
       with M8 at a 12.5 um pitch every VSS bump centre lay midway between
       two VSS M8 straps, so its current ran 6 um along the thin M9 strap.
       The missing east VSS column made only 1.3 mV of difference.
     - high
     - M8 at 10 um, a fifth of the bump pitch, puts every bump centre of
       either rail on its own M8 strap, and the grid stage stops if one is
       not. Each rail's columns are symmetric about the die's vertical centre
       line, and the rails' rows mirror each other about the horizontal one.
       VSS reads 1.10% and VDD 1.65% (summed 1.77% and 2.19%).
     - ``signoff`` ir at the top and ``check-ir-sum`` (runs 015 and 016),
       ``make check-bump-sources``
   * - E1
     - The mirror is put at a register that holds through a multiplexer on
       D. The top has no clock gates, so the egress port register and the
       code-buffer entries hold that way. With W = 64 and M = 1 the sink
       holds tready low for one cycle on the first segment. The held segment
       is reversed again and its column becomes 1 - 1 = 0, so column 0 leaves
       unreversed.
     - high
     - The codes are reversed and the column replaced where a segment is
       written from ``in_entry_q``, which is loaded in every cycle, into its
       partition's code buffer, selected by that partition's snapshot. The
       RTL patch puts the logic in the same place, so that the registers
       pair one to one.
     - ``+test=mirror_backpressure`` (stalls of 1, 2 and at least 200
       cycles on both partitions of each eye, required to occur), with
       ``+test=mirror_change`` and ``+test=mirror_sustained`` under random
       stalls; ``gatesim`` of ``allium_ed_mirror`` runs them on the ECO's
       netlist (runs 017 and 018)
   * - E2
     - The ECO is signed off by a configuration of its own name
       (``allium_ed_mirror``), which could escape the lock on the top's
       limits.
     - medium, not a fault
     - None needed. The configuration includes the top's locked limits, and
       sign-off's lock check passes for it.
     - ``signoff`` lock on ``allium_ed_mirror`` in CI (``make
       signoff-mirror-function``) and in runs 017 and 018
   * - E3
     - The released top is filled to every site, so each added cell removes
       fill, and sign-off's frozen check fails when a cell of the start is
       removed.
     - medium
     - The ECO runs on the routed database before fill, and the frozen start
       is taken from that database. The layout is then filled again by the
       same finish step.
     - ``signoff`` frozen on ``allium_ed_mirror``: no start cell moved,
       resized or removed (runs 017 and 018)
   * - E4
     - The interface promised that ``tdata[15:13]`` of a configuration is
       ignored, so a source written for release 1.0 that sets bit 13 gets
       mirrored codes from release 1.1.
     - low
     - Bit 13 is defined in the interface specification (section 2.2), the
       ignored field is narrowed to [15:14], and the release notes tell such
       sources to clear bit 13.
     - ``+test=mirror_config_bits`` (bits 15:13 set to 110 and 111, and
       bit 13 with W = 32, 80, 112 and 4128 or H = 24, discarded)
   * - E5
     - The top module carried only the configuration fields that release 1.0
       uses, and the egress had no port for the mirror state, so a patch of
       ``ed_cfg`` and ``ed_egress`` alone could not build the function.
     - low
     - The top module is in the patch, and the ECO script rewires the same
       nets.
     - ``signoff`` equiv (ECO netlist against the synthesis of the patched
       RTL) and rtl (against the patched RTL) on ``allium_ed_mirror`` (runs
       017 and 018)
   * - G1
     - A reversal ahead of each partition's code buffer needs four times 128
       selects on register outputs that the scan chain shares. Each eye's
       egress merges its two partitions' heads before the code table and the
       port register ``m_tdata``, which loads only when it may, so one
       reversal there needs two times 128 selects and reverses a held segment
       only once.
     - high
     - Release 1.1.1 reverses the codes at the port registers, on the D side
       and only when they load, selected by ``snap_mirror[sel]``. The setup
       slack into ``m_tdata`` at SS was read first in the 1.0 sign-off
       (83.5 ps and 93.9 ps, run 019).
     - ``+test=mirror_backpressure`` and ``+test=mirror_change`` (the two
       partitions of one eye at different M in consecutive segments, with
       stalls), ``signoff`` equiv and rtl on ``allium_ed_mirror``, and the
       ECO stage's breakdown of changed nets (runs 019 to 021)
   * - G2
     - A reversal at the D inputs of ``in_entry_q`` leaves about 14 nets of
       margin: the classes of run 017 give a floor of 1,283 nets, and the
       select drivers, the router's neighbours and repair add about 340.
     - high
     - The placement of G1 was made first. The D-input placement stays a
       later attempt, with the router's neighbours cut as well.
     - Breakdown by class and sign-off's goals on ``allium_ed_mirror``
       (runs 019 to 021)
   * - G3
     - At the D inputs of ``in_entry_q`` the column bits would gain the
       six-stage subtractor (330 ps at SS in run 017) on a half-period
       partition boundary path.
     - medium
     - The column replacement stays on the full-cycle path from
       ``in_entry_q`` to the code buffer, as in release 1.1.
     - ``signoff`` slack on ``allium_ed_mirror``, ``check_flat_timing.tcl``,
       ``+test=mirror_widths`` at W = 64 and W = 4096 (runs 019 to 021)
   * - G4
     - The south partitions' ``in_entry_q`` inputs are driven by spine scan
       flops whose output nets can share a buffer with a scan input, so a
       D-side insertion there could move a scan load.
     - low
     - Does not arise in release 1.1.1, whose code selects sit on the port
       registers' D nets, which carry no scan load. Any D-side insertion at
       ``in_entry_q`` must go on the D pin's own net.
     - ``scan_shift_sim.sh`` through all 20 chains on the ECO's netlist
       (``make mirror-checks``, runs 020 and 021)
   * - H1
     - The hold margin was first set from the gap between the repair's
       estimate and the level's own sign-off, about 0.5 ps. Flat timing was
       said to read hold inside a partition 4 to 6 ps worse, so flat shift
       hold at FF would land near -2 ps.
     - high
     - The gap was measured endpoint by endpoint against flat extracted
       timing at FF and TT in both modes (run 022). The partition's gap
       equals its gap against its own sign-off, largest at scan inputs whose
       hops crossed leaves, and the flat worst of 1.1.1 lay at the top's
       strap registers. Release 1.2 repairs both levels to 6.5 ps after the
       restitch, SRAM inputs to 10 ps, and flat hold is read at FF and TT
       in both modes with a 2 ps floor.
     - ``check_flat_timing.tcl`` at FF and TT in both modes, ``make
       hold-gap`` (runs 022 to 024)
   * - H2
     - An 80 ps tree bound would spread the port registers past sign-off's
       30 ps and add boundary and scan hold buffers.
     - high
     - The bounds stay: 30 ps in the partition, 20 ps on the top's leaves.
       Clock gates in the top's synthesis were tried and dropped because
       their registers spread the flat skew to 144 ps and the port registers
       to 46 ps from the mean.
     - ``check_clock_tree.tcl``, ``signoff`` clocks (port skew), flat setup
       (runs 023 and 024)
   * - H3
     - A restitch after the top's clock stage would rewire around the two
       scan links between the reference and core trees, whose delay buffers
       the clock stage places, or make more crossings.
     - medium
     - The top restitches inside its clock stage, after the tap trees and
       their balance and before the link buffers and repair, with the
       reference registers as one run in the middle of the first chain. The
       stage still stops unless it finds exactly two links.
     - Flat shift hold at TT on every run (+12.5 ps, run 023), and
       ``scan_shift_sim.sh`` through all 20 chains (``make
       r12-project-checks``)
   * - H4
     - Taking about 2,200 non-SLVT buffers out of a partition raises its
       SLVT share with no SLVT cell added.
     - medium
     - The goal is a count of SLVT cells no higher than run 021's at each
       level, and the 32% share is still checked.
     - ``check_vt.py --max-count`` in ``make r12-project-checks`` (1,981
       and 994 against 2,189 and 2,015, run 023)
   * - H5
     - Building only 1.2 leaves 1.1.1 unverified, and editing the scripts
       that 1.0 reads breaks the promised equal hashes.
     - medium
     - Release 1.2's scripts and settings stand in ``flow/r12/``, and stages
       it leaves alone run the 1.0 scripts unchanged. ``make signoff``
       builds 1.0, the 1.1.1 ECO and 1.2, and compares the hashes of 1.0's
       and 1.1.1's hand-off view files with run 021's.
     - ``make -n`` of the 1.0 targets unchanged, ``check-handoff-hashes``
       for releases 1.0 and 1.1.1 (runs 024 and 025), all three releases
       from one clean ``make signoff`` (run 025)
   * - I1
     - The router holds neither frozen masks nor untouched wiring. Signals
       and clock leaves run on M2 to M7 at the top, so a plain incremental
       route of the final database reroutes every tapped net whole, moves
       neighbours and clock trunks, and breaks the frozen layers, the clock
       tree and the 200-net bound.
     - high
     - The ECO stage holds every net that keeps its pins as special wiring
       in a scratch session, routes only the changed nets on M2 to M5, keeps
       the wiring of a net that only gains a load and adds a branch, and
       splices the result into the patched DEF. The assignment lists the
       1.2 layers of every changed net before routing.
     - ``reports/assignment.txt`` and ``interlock_splice.py`` (16 nets kept
       their wiring), sign-off's frozen ``clock_tree`` and ``layers`` items
       and ``nets_rerouted`` goal (58 nets, run 027), ``make
       r12-check-masks-r121`` (M1, M6, V6 and M7 unchanged, run 027)
   * - I2
     - A resynthesized cone is not the patch, and every copy of the hold
       term must change. A patch on ``send`` alone pops a waiting first
       segment with no open, and one on ``seg_ready`` alone lets it open at
       once. The new branch is several x1 spare levels deep with no
       resizing allowed.
     - high
     - The patch is made by hand at the five pins where the busy flags enter
       the hold cone, one cell per eye that feeds both sides, with
       ``busy_q[0]``'s other loads left alone, and is proved equivalent to
       the synthesis of the patched RTL before spares are assigned. The SS
       slack through those pins was read on 1.2 first (specification,
       section 17.2), and the compares take the tag through taps beside its
       registers.
     - ``make r12-r121-equiv-patch`` (EQUIVALENT) and its fault with one pin
       left (NOT-EQUIVALENT), ``+test=interlock_wait`` (waits of 3 cycles
       and more, one open, credit probe, no lost segment, ``part_free`` in a
       waiting cycle), ``+test=interlock_beside``, sign-off setup +37.9 ps
       (run 027)
   * - I3
     - ``make signoff`` must keep 1.0 and 1.1.1, and 1.2 had no recorded
       hashes, so a rebuilt 1.2 with other base layers would pass every
       frozen check.
     - medium
     - ``make signoff`` keeps 1.0, 1.1.1 and 1.2 and adds 1.2.1. The hashes
       of 1.2's 26 hand-off view files, both GDS files among them, are
       committed from run 025's manifest, and the ECO stage stops unless the
       1.2 top and partition match them.
     - ``make r12-r121-check-start`` on the rebuilt 1.2 (equal), and
       ``check-handoff-hashes`` for 1.0, 1.1.1 and 1.2 in one clean
       ``make signoff`` with 1.2.1 (run 028: 26 files each, equal)
   * - J1
     - Under the benches as locked, release 1.3 only ever runs at 1.125 GHz.
       Both benches tie ``pll_cfg`` to 12'h8AD and the top bench expects the
       core period ``period_ns x 2/45``, while sign-off's workload must run
       the core clock at the SDC's 0.800 ns, so power, IR and the top's
       levels check would fail at both 1.3 levels.
     - high
     - The 1.3 bench patch, after the interlock's, reads the straps from
       ``+pll_cfg`` (12'h8AD by default) and expects ``period_ns x M/N``
       from them. Every run of 1.3's design files and extra benches carries
       ``+pll_cfg=8B2``. At 0.800 ns the patch also keeps the random reset
       points of ``reset_core`` and ``mirror_reset`` inside the core cycle,
       since the eighth fell on the next edge (run 029).
     - sign-off's bench, gatesim and power checks on both 1.3 levels
       (``period_ns=0.8``, 24 of 24 gate-level runs, 32.05 and 154.97 mW in
       run 030),
       ``make r13-check-core-period-r13`` (the monitor on the routed
       netlists) and its fault ``core_period_straps`` (the 1.3 netlist with
       12'h8AD, refused at 0.8889 ns)
   * - J2
     - Keeping 15.42 pixels per cycle forbids the registers the plan allows:
       one more cycle gives 4,251 cycles and 15.417.
     - medium
     - The throughput target is the locked bar (at least 17.92 Gpx/s), and
       ``bench_cycles`` may grow by the latency that the specification
       states before the run. Release 1.3 adds none (specification, section
       18.1), so the goal stays at 4,250 cycles.
     - sign-off's ``throughput_gpx_s`` limit (19.275 Gpx/s) and
       ``bench_cycles`` goal (4,250) on the 1.3 top (runs 029 and 030)
   * - J3
     - ``make signoff`` would no longer run the command on the earlier
       releases, and view hashes do not cover the ECOs' frozen checks,
       gate-level simulation, coverage, mutants, faults, scan or four-state.
     - medium
     - ``make signoff`` keeps the sign-off and checks of every level of
       every release on three sides, the release-bar repeats of 1.2 and
       1.2.1 leave it, and 1.3's levels are judged at the release bars on
       the third. The hashes of 1.2.1's 26 hand-off view files are committed
       from run 028's build and compared like the others.
     - ``check-handoff-hashes`` for release 1.2.1 against
       ``runs/028_handoff_1.2.1.sha256`` (26 files, equal, on run 028's
       build). ``make signoff`` of run 033 gave 1.3 at the release bars and
       the earlier verdicts, checks and hashes of 1.0 and 1.2, but not yet
       one clean record of every level (the 1.3 top was killed for memory
       and its side run again, and the 1.1.1 and 1.2.1 steps had not ended
       at landing)
   * - J4
     - The estimate came from a layout without the interlock cone: 1.2's
       top has none, and 1.2.1's worst path runs through its three x1 spare
       levels, about -50.9 ps at 0.800 ns.
     - low
     - The estimate times the final 1.2 partition, the final 1.2.1 top and a
       placed synthesis of 1.3's top at 0.800 ns, with the scheduler's hold
       cone from ``busy_q``, ``snap_tag`` and the beat's tag as a class of
       its own (specification, section 18.2).
     - ``make timing-classes``: the hold cone at -50.9 ps on 1.2.1, with no
       failing endpoint of the placed 1.3 top, and above +40 ps in flat
       timing of the routed 1.3 pair (runs 029 and 030)
