..
   ----------------------------------------------------------------------------
   015_top_ir_bumps.rst - top VSS drop traced to the M8 straps
   ----------------------------------------------------------------------------

===============================================
Run 015: the top's VSS drop and its bump arrays
===============================================

Run 014 failed the top's static IR limit on VSS at 2.86% (20.0 mV at the
node of ``u_part_se``) against 2.0%, with VDD at 1.42%. This run found the
cause, changed the top's power grid and bump arrays, and judged the new
layout with sign-off's ``levels`` and ``ir`` checks, after a whole sign-off
of the unchanged partition on the same build (SIGNOFF PASS, 29 checks).

Cause
=====

The drop maps of run 014 (``doc/img/allium_ed_ir_vdd_run014.png`` and
``doc/img/allium_ed_ir_vss_run014.png``, drawn by ``scripts/ir_map.py`` from
sign-off's node voltages, full scale 3% of 0.7 V, bumps in white, each
partition's supply node as a square) show VSS raised over the whole die,
even beside its own bumps in the spine, and not only in the east pair. The
east column that VSS lacked explains only the 1.3 mV between ``u_part_se``
and ``u_part_sw``.

Sign-off feeds each bump at one point, its centre. The M8 straps ran at a
12.5 um pitch from the VDD origin, so every VDD bump centre lay on a VDD M8
strap, while every VSS bump centre, 25 um further on, lay on the VDD
pattern's position and therefore midway between two VSS M8 straps. Each
VSS bump's current ran 6.25 um along its 1.6 um M9 strap before it reached
a via. The run 014 analysis repeated with the VSS feed points moved 6.25 um
north along the same pins, onto their M8 straps, gave 1.86% instead of
2.86%, and the average VSS drop fell from 7.77 mV to 2.32 mV (VDD 2.50
mV). That confirmed the cause before the grid was changed.

Fix
===

* The M8 pitch is now 10 um, a fifth of the bump pitch, so that bumps of
  the two rails, 2.5 M8 pitches apart, each sit on an M8 strap of their own
  rail. The power-grid stage stops if a bump's centre has no M8 strap of
  its rail under it.
* Both arrays are set from the die's centre. The columns of each rail are
  symmetric about the vertical centre line (VSS on it, VDD 25 um off), so
  the mirrored east and west partitions see the same bumps. The rows of
  the two rails mirror each other about the horizontal centre line, 12.5
  um either side of it, so each rail has one edge row 16 um and the other
  41 um from the die edge. Rows symmetric about the centre line would leave
  one rail 54 um from both edges; with the partitions' power alone that
  read 1.39% against 1.10% in the layout tool's own analysis.
* A bump lost to the PLL keep-out moves north along its column if it can
  keep half a pitch from every other bump. None could here: VDD loses two
  bumps and VSS one beside the PLL, for 40 VDD and 48 VSS bumps (47 and 40
  before).
* Sign-off's feed points are generated from the stage's ``bumps.txt`` by
  ``scripts/bump_sources.py``, and ``make check-bump-sources`` (a CI step
  and a prerequisite of the top's sign-off) fails when they differ. It was
  seen to fail on the configuration before the points were regenerated.

Results
=======

The layout was rebuilt from the floorplan with the grid change of the
commit that adds this record (``THREADS=6``). The table compares sign-off's figures, each
with the partitions' 30.8 mW counted.

=====================  ==================  ==================
Item                   Run 014             Run 015
=====================  ==================  ==================
VDD, top               1.42%               1.65% (``u_part_nw``)
VSS, top               2.86%               1.10% (``u_part_se``)
VDD_PLL, VSS_PLL       1.24%, 0.07%        1.24%, 0.07%
VDD summed             1.96%               2.19%
VSS summed             3.53%               1.77%
Bumps, VDD and VSS     47 and 40           40 and 48
=====================  ==================  ==================

.. code-block:: text

   FAIL  ir           4 of 5 items passed, 592 s
           fail pending/drop/VSS: nothing fails under the pending row
                allium_ed:ir:drop/VSS: remove the row
   PASS  levels       1 of 1 items passed, 0 s

The one failed item is the pending row, which the next run no longer has.
The new maps are ``doc/img/allium_ed_ir_vdd_run015.png`` and
``doc/img/allium_ed_ir_vss_run015.png``. VDD now peaks at the north-west
partition's node, 11.5 mV, because VDD's columns stand 42 um from the die's
side edges.

The other checks of the top were not run on this layout here; the clean
``make signoff`` that follows judges all of them.
