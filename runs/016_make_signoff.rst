..
   ----------------------------------------------------------------------------
   016_make_signoff.rst - both levels signed off from a clean checkout
   ----------------------------------------------------------------------------

=============================================
Run 016: make signoff from a clean checkout
=============================================

Commit ``67dd112`` was cloned into an empty folder with an empty build
folder, and ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` built both
levels from RTL to GDS, signed off each, wrote the partition's views, ran
the project's own checks and wrote and checked the hand-off views. It took
1 hour 15 minutes and ended with exit status 0. Both levels' figures were
recorded in ``runs/signoff.csv``.

A first attempt from commit ``d7cbcf5`` stopped in the top's clock tree
stage: ``make signoff`` had not written the partition's views, so the top
was built on the interim abstract, which has no clock-tree arcs. A separate
sign-off of the rebuilt top on the working build failed ``electrical``,
because placement repair had split the test clock port's net and left the
core clock mux beside the port buffer. Commit ``67dd112`` fixed both.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS ed_part: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS allium_ed: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, faults, record
   project-checks: 10 passed, 0 failed
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -10.1
                to +15.6 ps of flat timing without CRPR (bound +/-20 ps)

The lock check has nothing to judge in a clone that has no lock beside it,
and record nothing to compare in a run that writes the record. The locked
files equal the lock in the working checkout (``signoff lock``: LOCK PASS).

Figures
=======

The main figures are given below. Paths that touch the SRAMs rest on their
typical-only views, and power and IR on the macros' stated power, so those
figures are estimates.

==================================  ============  ============
Figure                              ed_part       allium_ed
==================================  ============  ============
Setup WNS, func, SS                 +48.7 ps      +35.6 ps
Hold WNS, func, FF                  +9.6 ps       +8.9 ps
Hold WNS, shift, TT                 +15.1 ps      +2.0 ps
Hold WNS, shift, FF                 +9.6 ps       +6.1 ps
Clock latency (own tree)            164 ps        443 ps
Clock skew (own registers)          16 ps         29 ps
Port registers from the mean        5.6 ps        21.5 ps
Power (workload)                    30.8 mW       149.5 mW
Static IR drop, VDD                 0.54%         1.65%
Static IR drop, VSS                 0.67%         1.10%
Placed cells, taps and fill aside   25,597        36,974
Die                                 21,969 um2    119,646 um2
Router violations, DRC              0, 0          0, 0
==================================  ============  ============

The project's checks on the same build gave flat setup +33.4 ps (func, SS)
and hold +8.9 ps (func, FF) and +5.5 ps (shift, FF), flat insertion from the
PLL output 373.6 ps and skew 31.0 ps, summed drops of 2.19% (VDD) and 1.77%
(VSS), utilization 51.95%, channels of 11.88 um, SLVT 8.6% and 4.2%, scan
shift through the partition's 4 chains and the die's 20, and no unknown
control output after reset. Short excerpts are in ``runs/excerpts.rst``,
and the drop maps in ``doc/img/allium_ed_ir_vdd_run016.png`` and
``doc/img/allium_ed_ir_vss_run016.png``.

Release bars
============

``signoff run --release`` was then run at each level on the same build, each
with its own output folder. With the figures recorded, the record check
compared them too.

.. code-block:: text

   SIGNOFF PASS ed_part: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS allium_ed: 29 passed; not applicable: lock, frozen, antenna,
                rebuilt, faults

Thin margins
============

Shift-mode hold at the typical corner is +2.0 ps at the top (+2.6 ps in run
013), on the scan links between the reference and core trees. The stream
port registers lie within 21.5 ps of their mean clock arrival against
sign-off's 30 ps (28.6 ps in run 014). Both pass and are kept as they are.

What was not run
================

The formal proofs of the two equivalent mutants
(``make formal-mutants``) and the planted faults of the project's checks
(``make check-faults``) are not part of ``make signoff``.

Routed partition against the RTL
================================

Sign-off's RTL check of the partition passed, but its note says that it is
not a full proof. It proved 20,949 of its 20,957 compare points (154 outputs,
the next state, clock and reset of each of 6,557 registers, and 1,132 SRAM
input pins) and left eight to random runs.

.. code-block:: text

   registers  6549 of 6557 registers' next states proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note       not a full proof: 8 of 20957 compare points rest on 20000 random
              cycles (g_lane[0].u_lane.u_quant.s2_within_mid,
              g_lane[0].u_lane.u_quant.s2_within_near,
              g_lane[1].u_lane.u_quant.s2_within_mid and 5 more)

The eight are ``s2_within_mid`` and ``s2_within_near`` of the quantizer in
each of the four lanes. They hold its two compares against tan 11.25° and
tan 33.75° (Allium-ED Specification, section 2.3), and the check could not
decide their next states within its limits. Nothing else in run 016 proved
the routed netlist against the RTL. The equivalence proof in CI reads the
placed netlist, and sign-off's ``equiv`` check compares the routed netlist
with the synthesized one.

After the release, ``make equiv-part-final`` was added. It runs the proof of
``equiv-part`` on the finish stage's netlist, with ``scan_out`` taken off a
copy, and was run with ``THREADS=4`` on the build of run 016. That build's
final DEF is the file that sign-off judged (same checksum), and a second run
on sign-off's own netlist export gave the same result. The two checks are
compared below.

=============================  ==============================  ==============================
Compare points                 Sign-off ``rtl``, run 016       ``make equiv-part-final``
=============================  ==============================  ==============================
outputs                        154 of 154 proved               154 of 154 proved
SRAM input pins                1,132 of 1,132 proved           1,132 of 1,132 proved
register next states           6,549 of 6,557 proved, 8 on     not compared one to one
                               random runs
the eight ``s2_within``        64 random runs of 20,000        proved through every output
registers                      cycles                          and SRAM pin they reach
time                           497 s                           12 s
=============================  ==============================  ==============================

With ``scan_en`` held at 0, the proof shows that a difference in the eight
registers reaches no output and no SRAM in the functional mode. A
register-by-register proof of the same netlist by the same tool leaves the
same eight points undecided. It also finds 24 flag bits of the lanes that the
RTL holds and the netlist does not, since no port depends on them.

The target was seen to fail once. In a copy of the netlist the gate that
drives the input of ``g_lane[0].u_lane.u_quant.s2_within_mid`` was changed
from AO221x1 to OA221x2, which has the same pins. The proof then found a
difference at ``wd_in[88]`` of the first error-row SRAM and stopped with an
error. Neither ``make signoff`` nor CI runs the target.
