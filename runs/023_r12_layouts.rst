..
   ----------------------------------------------------------------------------
   023_r12_layouts.rst - first layouts and sign-off of release 1.2
   ----------------------------------------------------------------------------

=======================================================
Run 023: release 1.2, first layouts and attempts
=======================================================

Release 1.2 was laid out from the 1.0 RTL with the mirror patch, on the
build of run 021, with the measures of the specification's section 16 (flow
of commit ``2b147d6``, with the top's route stage of ``38f3854``). Both levels
reach GDS in about three minutes at 6 to 8 threads, so each idea was judged
on a whole layout: cell classes, timing at the clock tree and on global
routes, a power estimate from run 021's workload activity
(``scripts/power_estimate.tcl``), and sign-off's power check where the
estimate can't see the change.

Partition
=========

The restitch put 6,351 of 6,553 chain hops on one clock leaf, and the
partition's scan-input hold buffers fell from 1,178 to 48. At the 1.0
outline the routed cells and macros filled 51.7%, which gave 2,270 sites.
Its sign-off passed every check but the power goal and the record (which
needs ``--record``).

.. code-block:: text

   FAIL  goals        2 of 3 items passed
           fail power_mw: 30.883 (at most 29.5)
   SIGNOFF FAIL ed_part_r12 (not signed off): 27 passed; failed: goals, record

Flops (6.73 mW) and the clock tree and gates (2.27 mW) take 70% of the
standard cells' 12.88 mW, and no measure of the plan changes them. Power
recovery on global routes was tried and taken back by repair ("it saved no
area, or it cost slack"), so the route stage no longer asks for it. Two
more attempts were measured with sign-off's power check on layouts of their
own.

==============================================  ==========  ==========
Attempt                                         power_mw    cells
==============================================  ==========  ==========
release 1.1.1 (run 021)                         30.833      25,597
1: the plan's measures                          30.883      24,386
2: 1 and clock-gate inference in synthesis      30.775      (2,270 sites)
3: 1 and leaf buffers of BUFx8 at most          30.791      (2,270 sites)
2 and 3 together                                30.709      23,940
==============================================  ==========  ==========

Both stay in release 1.2 (commit ``3fda6f1``), and the partition is then
2,264 sites wide, where it fills 52.0%. The target of 29.5 mW is missed by
1.2 mW after three attempts.

Top
===

On global routes ``repair_design`` put 5,738 buffers on 5,486 nets "into or
over blocks that need sharper edges", with one slew violation in the
design (``test_mode`` at the four partitions). Without that call, on the same
database, setup at global route was +38.0 ps against +16.0 ps, hold +6.7 ps,
no slew, capacitance or fanout limit was broken after setup repair, and the
top held 4,575 cells fewer. The route stage now calls ``repair_design`` only
for a broken limit, and puts repeaters every 150 um back from a load pin
that breaks its slew limit. The top's hold buffers are HB cells (2,110, of
them 2,013 on the ingress path) against 3,798 buffers in release 1.1.1.

Two ideas were dropped after their layouts:

- Clock-gate inference in the top's synthesis put 744 gates on the enabled
  registers. Sign-off's power check read 19.13 mW for the top's own cells,
  2.96 mW under release 1.1.1, but the gated registers came 40 to 130 ps
  after the others: flat skew 144.3 ps, the port registers 45.8 ps from the
  mean (sign-off's rule is 30 ps), and hold buffers rose to 5,206. The tree
  builder does not balance the gated nets against the taps' own.
- Holding the ingress tap 6 to 15 ps ahead of the mean, to spare its hold
  cells, moved it from 370.8 to 362.1 ps only, since one delay buffer is a
  25 to 30 ps step, and was taken out again.

Sign-off of the top passed every technical check. The levels check fails on
the partition's open power goal.

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail ed_part: .../r12/signoff/ed_part/report.json says FAIL
   FAIL  goals        4 of 5 items passed
           fail power_mw: 148.82 (at most 142.5)
   SIGNOFF FAIL allium_ed_r12 (not signed off): 27 passed; failed: levels, goals, record

Figures against run 021
=======================

The project's checks of release 1.2 (``make r12-project-checks``) passed
on this build. Flat timing includes the partitions' gated registers in
shift since run 022.

====================================  ==============  ==============
Figure                                Run 021, 1.1.1  Run 023, 1.2
====================================  ==============  ==============
Setup WNS, func, SS (sign-off top)    +26.7 ps        +49.8 ps
Setup WNS, func, SS (flat)            +26.7 ps        +28.7 ps
Hold, func, FF / TT (flat)            +8.9 / n.r.     +4.4 / +12.3 ps
Hold, shift, FF / TT (flat)           +5.6 / n.r.     +7.0 / +12.5 ps
Hold, shift, TT (sign-off top)        +2.3 ps         +11.8 ps
Clock skew, flat                      31.0 ps         36.7 ps
Port registers from the mean          21.0 ps         14.1 ps
Power, partition                      30.83 mW        30.88 mW
Power, die                            149.6 mW        148.8 mW
Top's own cells, power                22.09 mW        21.09 mW
Partition cells (spares)              25,597          24,386 (320)
Top cells (spares)                    37,618          32,726 (320)
Die cells, taps, fill, spares aside   140,006         128,670
SLVT cells, partition / top           2,189 / 2,015   1,981 / 994
Partition utilization                 51.95%          51.9%
Static IR, summed VDD / VSS           2.19 / 1.77%    2.15 / 1.54%
====================================  ==============  ==============

n.r.: not reported by run 021's checks. Power and IR rest on the macros'
stated power and the SRAMs' typical-only views, so they are estimates.
