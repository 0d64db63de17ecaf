..
   ----------------------------------------------------------------------------
   030_r13_recorded.rst - recorded layouts and checks of release 1.3
   ----------------------------------------------------------------------------

=======================================================
Run 030: release 1.3, recorded layouts and checks
=======================================================

Both levels were laid out again on the build of run 029 from commit
``b49b4a4``, with the partition's placement repair at zero margin and the
1.3 bench patch that keeps the random reset points inside the 0.800 ns
cycle (run 029). The partition reached GDS and its views, the top GDS, and
both were signed off with ``--record`` at 12 threads. The project's checks,
the hand-off and the faults followed on the same build.

Layouts
=======

The partition reported setup slack of +15.7, +18.4 and +18.9 ps at
placement, tree and global route, at 52.4% utilization, and held 25,598
cells, spares aside, 363 fewer than in run 029. The top held 31,283 and
reported +25.7 ps at the finish. The die holds 133,675 cells against its
135,000. The routed partition was proved equivalent to the RTL
(``make r13-equiv-part-final``, EQUIVALENT).

Sign-off
========

.. code-block:: text

   SIGNOFF PASS ed_part_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS allium_ed_r13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===============================  ==============  ==============
Figure                           ed_part_r13     allium_ed_r13
===============================  ==============  ==============
setup slack                      +27.8 ps        +40.6 ps
hold slack                       +8.1 ps         +4.8 ps
power, workload (estimate)       32.05 mW        154.97 mW
static IR drop, worst rail       0.60%           1.73%
throughput                       -               19.275 Gpx/s
``bench_cycles``                 4,250           4,250
mutants caught, all / control    90% / 90%       90% / 100%
===============================  ==============  ==============

The figures went into ``runs/signoff.csv`` (commit ``b66ccd3``), against
which the release bars compare.

Checks
======

``make r13-r13-checks`` passed 14 of 14: utilization 52.42%, both channels,
SLVT 11.7% and 5.8%, 133,675 die cells, summed IR 2.21% (VDD) and 1.71%
(VSS), flat insertion 388.8 ps and skew 44.1 ps, flat timing in both modes
(below), scan shift through all 20 chains at both levels, the four-state
run, all 21 bench runs in both simulators with the core at 0.8000 ns (42
of 42), the credit bench, and the period monitor on the routed netlists.

.. code-block:: text

   FLAT func SS setup        WNS      26.8 ps  TNS         0.0 ps  (propagated clocks)
   FLAT func FF hold         WNS       7.6 ps  TNS         0.0 ps  (propagated clocks)
   FLAT func TT hold         WNS      14.0 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift SS setup       WNS     751.1 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift FF hold        WNS       4.8 ps  TNS         0.0 ps  (propagated clocks)
   FLAT shift TT hold        WNS      14.0 ps  TNS         0.0 ps  (propagated clocks)

Flat timing by class is given in the specification's section 18.4. No
class fails, and the worst is the ingress port registers at +26.8 ps.

Hand-off
========

``make handoff`` wrote release 1.3 (224 files, MANIFEST PASS, GDS PASS).
The top's abstract has the hash of 1.2's (``check-handoff-lef``, 1,033
pins in order, and its fault with a pin moved by one track is refused).
The timing check failed on one group of 48:

.. code-block:: text

   SS  s_axis_l data     285 hold     lib   -32.5  flat   -85.3  without CRPR   -37.8 ps
       lib - flat without CRPR  -3.8 to +24.0, CRPR 40.7 to 47.6 ps  over
   HANDOFF TIMING FAIL: 1 group beyond +/-20 ps: ss s_axis_l data hold

At ``s_axis_l_tdata[153]`` the view asks for 24.0 ps more hold than flat
timing at SS, so it is pessimistic. The port's path runs through a BUFx4,
two AO32 cells and an HB2 cell into its ingress register, with 85.0 ps of
flat hold slack. A views session that read sign-off's own parasitics in
place of its extraction gave +25.2 ps, so the difference is not extraction.
In that session the layout tool's timer gives the two AO32 cells early
delays of 20.3 and 19.5 ps, where the static timer of flat timing gives 30.9
and 33.5 ps on the same parasitics, and the timing view is written by the
layout tool's timer. Every other group lies within -5.9 to +16.7 ps. The
check stays as it is, and the miss is listed. A first view written by the
static timer of flat timing (its ``write_timing_model``, on the same
netlist, parasitics and stand-in clock port) was 220 to 390 ps away from
flat timing at every port, by far more than the clock network's spread;
its cause was not found, and it was not pursued further in this run.
