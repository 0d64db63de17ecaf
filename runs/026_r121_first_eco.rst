..
   ----------------------------------------------------------------------------
   026_r121_first_eco.rst - first interlock ECO and its timing attempts
   ----------------------------------------------------------------------------

==================================================
Run 026: first interlock ECO and timing attempts
==================================================

The first hand patch of the interlock had 17 gates. Each eye compared the
two tag bits of each partition in four OA22 or AO22 cells fed by both
polarities of the snapshot and the tag, merged them in two NOR2 or NAND2
cells, and gated them with the busy flags in two AO22 cells at the hold-cone
pins. It was proved equivalent to the synthesis of the patched RTL, and the
ECO stage reached a clean routed top. Sign-off of that top ran on the
working tree of the time, before any of it was committed, and its build
was lost with its machine, so only the lines below remain.

.. code-block:: text

   PASS  lock, size, structure, design, equiv, rtl, placement, parasitics,
         electrical, corners, crossings, coverage, bench, gatesim, grid
   FAIL  frozen       layer/M1: 50 changes (VIA12 new at the spares' pins)
   FAIL  slack        setup/func/SS: -0.1087 ns, g_eye[1].u_cfg.snap_tag[*] to
                      g_eye[1].u_ingress.main_data_q[*]

Cause
=====

The snapshot registers reach the compares late: their QN nets arrive at
about 452 to 477 ps, their inverters' outputs at 497 to 531 ps, against a
required time of 722 to 741 ps at the five pins. The first patch put an
inverter, two complex gates and an AO22 of x1 spares between them and the
pins, over tens of micrometres between groups, and loaded the tag's own
nets, whose worst path had +74.5 ps (eye 0) and +60.4 ps (eye 1) in 1.2.

Attempts
========

Each later form was proved equivalent first, then laid out by the same ECO
steps and timed with an extraction of its own (3 to 7 ps more pessimistic
than sign-off's) at SS. The worst setup slack of each eye is given below.
Form A's figure is the worse of the two eyes, the only one kept.

=====  ===========================================================  ==========  ==========
Form   Change                                                       Eye 0, ps   Eye 1, ps
=====  ===========================================================  ==========  ==========
A      compares from QN nets and one tag polarity, no inverters     -43         -43
B, C   variants of A in grouping and gate order, whose patch files  +16.8, +4   -0.7, +17
       were not kept
D      eye 1 in a split form, A1 and A2 each taking one             +11.9       +25.4
       partition's match; eye 0's first flag through a NOR pair
E      eye 0 as b0 | s1, f & (b0 | b1) and b1 | s0, with the late   +51.1       +8.6
       bit-1 compare in the group beside the tag registers
F      E, and eye 1's tag through taps beside its registers         +51.1       +15.8
G      F, with eye 1's taps split between groups 027 and 025        run 027
=====  ===========================================================  ==========  ==========

Form G keeps eye 0 of E and takes the tag of eye 1 as a buffered ~tag[0]
and an inverted ~tag[1] in group 027, beside the tag registers, with their
complements in group 025 beside snapshot bits 2 and 3. Its sign-off is run
027. The harness of these attempts was a scratch script on the ECO's steps,
and it is not kept; the forms stand in this record only.
