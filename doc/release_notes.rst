.. ----------------------------------------------------------------------------
.. release_notes.rst - release 1.0 of Allium-ED
.. ----------------------------------------------------------------------------

============================
Allium-ED Release Notes, 1.0
============================

Release 1.0 is the first release of Allium-ED, the phase-only error-diffusion
encoder of a holographic near-eye display, in ASAP7 at 1.125 GHz. It holds
the RTL of both levels (frozen at commit ``7f253a3``), the layout of the
partition ``ed_part`` and of the top ``allium_ed``, and the hand-off views that
``make handoff`` writes for chip integration.

1. Release
==========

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
corner. Later commits change only documents, records and the set of reports
that ``make handoff`` copies into the hand-off folder.

2. What is closed
=================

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

3. What is open
===============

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
