..
   ----------------------------------------------------------------------------
   006_part_views.rst - timing views and abstract of the partition
   ----------------------------------------------------------------------------

======================================
Run 006: partition views for the top
======================================

The routed partition was extracted and its views written in three sessions,
one for each corner (slow, typical, fast), with only that corner's libraries
loaded. Each session reads a copy of the functional SDC without its
``set_driving_cell`` line, so that the model does not count the inputs'
driver into its arcs. The test pins are left free, so the views also hold the
scan arcs that the top needs in shift mode.

Timing without wires
====================

The first sessions extracted the layout and wrote the SPEF, but the timer
never read it back, so every net was timed without wire. The clock came out
40 ps early and the hold checks at the inputs failed at every corner:

.. code-block:: text

   slow     worst slack max 51.29   worst slack min  -4.89   latency  87.7 to 132.4
   typical  worst slack max 215.82  worst slack min  -7.73
   fast     worst slack max 262.45  worst slack min -20.98

Each session now reads the SPEF that it has written before it reports or
writes a view. With the wires in, the figures agree with sign-off's.

==========  ==============  =============  ==================================
Corner      Setup WNS (ps)  Hold WNS (ps)  Clock latency, derated (ps)
==========  ==============  =============  ==================================
slow        +32.2           +23.2          130.0 to 171.8
typical     +175.9          +14.4          95.6 to 126.0
fast        +218.7          +5.7           76.2 to 103.9
==========  ==============  =============  ==================================

The abstract has 473 pins: the signal pins on M4 at the east edge, and
``VDD`` and ``VSS`` on the M6 straps. It blocks M1 to M6 over the whole
block.
