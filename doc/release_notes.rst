.. ----------------------------------------------------------------------------
.. release_notes.rst - releases of Allium-ED
.. ----------------------------------------------------------------------------

========================
Allium-ED Release Notes
========================

Allium-ED is the phase-only error-diffusion encoder of a holographic near-eye
display, in ASAP7 at 1.125 GHz. Release 1.0 is its first release. Release 1.1
adds a horizontal mirror of each eye's codes and is made as a functional ECO
on the routed top of release 1.0.

1. Release 1.1
==============

Bit 13 of a configuration beat is now the mirror flag M of its eye. With
M = 0 every code segment leaves exactly as in release 1.0. With M = 1 each row
is mirrored, so the segment that release 1.0 sends as column c leaves as
column W/32 - 1 - c with its 32 codes reversed, and the segments of a row
leave in decreasing column. Rows, tags, colors, the merge, the credits and
the throughput are unchanged. The Allium-ED Specification, section 15, and
the Allium-ED Interface Specification, sections 2.2, 3 and 7, give the
details.

Release 1.0 ignored bits 13 to 15 of a configuration. A source written for
release 1.0 that sets bit 13 gets mirrored codes from release 1.1, so it must
clear that bit. Bits 14 and 15 stay ignored.

The partition ``ed_part`` and its layout are those of release 1.0. The
committed RTL, testbench, reference model and scripts of release 1.0 are kept,
and the patches of the mirror are applied to a copy in the build folder. The
top is changed by an ECO on its routed database before fill, and is then
filled again and signed off with its own configuration, ``allium_ed_mirror``.

The release is not made yet. Its fields are given below, each to be filled
from the ECO's sign-off run. The estimates are those of the Allium-ED
Specification, section 15.5.

==========================================  ==========================================
Field                                       Value
==========================================  ==========================================
commit                                      to be filled from the ECO's sign-off run
run                                         to be filled from the ECO's sign-off run
sign-off of ``allium_ed_mirror``            to be filled from the ECO's sign-off run
release bars, same build                    to be filled from the ECO's sign-off run
frozen, lock and equivalence checks         to be filled from the ECO's sign-off run
cells added (estimate about 670)            to be filled from the ECO's sign-off run
nets rerouted (estimate about 1,300)        to be filled from the ECO's sign-off run
start cells moved or removed (none          to be filled from the ECO's sign-off run
expected)
setup and hold WNS of the top after the     to be filled from the ECO's sign-off run
ECO
==========================================  ==========================================

2. Release 1.0
==============

Release 1.0 holds the RTL of both levels (frozen at commit ``7f253a3``), the
layout of the partition ``ed_part`` and of the top ``allium_ed``, and the
hand-off views that ``make handoff`` writes for chip integration.

2.1 Release
-----------

The release is made from commit ``67dd112``. Its figures come from run 016,
one ``make signoff`` from a clean checkout of that commit, in which both
levels were built from RTL to GDS at ``THREADS=6`` and judged by the sign-off
command (version 1.6d). The release bars were then applied to the same build
by ``signoff run --release`` at each level. The verdicts are given below.

=============  ==================================  =================================
Level          Sign-off, run 016                   Release bars, same build
=============  ==================================  =================================
``ed_part``    SIGNOFF PASS, 27 checks passed      SIGNOFF PASS with the release bars,
                                                   28 checks passed
``allium_ed``  SIGNOFF PASS, 28 checks passed      SIGNOFF PASS with the release bars,
                                                   29 checks passed
=============  ==================================  =================================

The project's own checks passed 10 of 10 on the same build, and the hand-off
timing check found the top's views within 20 ps of flat timing at every
corner. The commits after ``67dd112`` up to the release change only
documents, records and the set of reports that ``make handoff`` copies into
the hand-off folder.

Sign-off's RTL check of the partition proved 20,949 of its 20,957 compare
points. It left the other eight, the next states of the quantizer's
``s2_within_mid`` and ``s2_within_near`` registers in the four lanes, to 64
random runs of 20,000 cycles, which found no difference. The equivalence proof
of the routed partition against the RTL (``make equiv-part-final``), run on
the build of run 016 after the release, proves the routed netlist equal to the
RTL at its 154 outputs and the 1,132 input pins of its SRAMs, with
``scan_en`` at 0 and the registers not paired one to one. A difference in the
eight registers can therefore reach no output and no SRAM. A
register-by-register proof by the same tool leaves the same eight points
undecided, so they are proved only through what they drive.

2.2 What is closed
------------------

Every target of the specification is met in run 016, among them the
following.

==========================================  ============  ====================
Target                                      Limit         Run 016
==========================================  ============  ====================
Setup, func, SS, flat                       at least 0    +33.4 ps
Hold, FF, flat (func, shift)                at least 0    +8.9 ps, +5.5 ps
Throughput                                  11.9 Gpx/s    17.35 Gpx/s
Clock insertion, flat                       595 ps        373.6 ps
Clock skew, flat                            100 ps        31.0 ps
Static IR drop, top (VDD, VSS)              2.0%          1.65%, 1.10%
Static IR drop, summed (VDD, VSS)           3%            2.19%, 1.77%
Static IR drop, PLL pins                    2%            1.24%, 0.07%
Partition utilization                       52%           51.95%
DRC, LVS, routing                           clean         clean
==========================================  ============  ====================

Paths that touch the SRAMs rest on their typical-only views, and power and IR
on the macros' stated power, so those figures are estimates. The full table
of targets is in the README, and the sign-off excerpts in ``runs/excerpts.rst``.

The changes since the first complete sign-off (run 014) are these. The top's
VSS drop fell from 2.86% to 1.10% once every bump centre lay on an M8 strap
of its own rail and both bump arrays were set from the die's centre (runs
015 and 016). The partition's nine development checks are back as bound
testbench checkers. The formal proofs of two surviving mutants are kept. The
hand-off views, partition budgets, integration notes and placed-cell report
were added.

2.3 What is open
----------------

Nothing is open in sign-off, and ``signoff/pending`` is empty. These
weaknesses are known.

* Shift-mode hold at the typical corner is +2.0 ps at the top, and the stream
  port registers lie within 21.5 ps of their mean arrival against sign-off's
  30 ps. Both pass and are kept.
* Four mutants of the top's draw survive. Each is shown to change no output,
  and two are proved equivalent by ``make formal-mutants``, which is not part
  of CI.
* The partition checkers run in the project's own bench runs and the unit
  testbench, not in sign-off's bench, which may not reach inside the design.
* The PLL is a behavioural model with an abstract and timing views. Its own
  layout must replace the placeholder cell ``ed_pll`` in the top's GDS, as the
  Allium-ED Integration Notes, section 10, describe.
* The die places 139,362 standard cells, taps and fill aside, against the
  statement of work's estimate of about 117,000, and the top 23,272
  synthesized cells against the plan's 13,000.
* The eight quantizer registers that sign-off's RTL check leaves to random
  runs are proved only through the outputs and SRAM pins they reach, by
  ``make equiv-part-final``, which neither ``make signoff`` nor CI runs.
* Neither level has spare cells, and every free site holds plain fill, so any
  later metal-only change needs new base layers as well.
