.. ----------------------------------------------------------------------------
.. budgets.rst - budgets of the partition and their measured figures
.. ----------------------------------------------------------------------------

=============================
Allium-ED Partition Budgets
=============================

The partition ``ed_part`` is hardened once and placed four times, so every
limit of the die is split between the partition and the top before either is
built. The partition is signed off on its own against its share, and the top
is signed off with the partition's abstract and timing views against the
rest. This document gives each share with its derivation, and beside it the
figure that sign-off measured. The measured tables are generated from the
sign-off reports and the project's checks (section 5) and name the run that
made them.


1. Port timing
==============

Every partition port is registered on both sides of the boundary, so a port
path runs from a register at one level to a register at the other. The
period is split in half at the pin. The top's register and its wire to the
pin take one half, and the partition's wire and register take the other. Both
halves are counted from the mean clock arrival at the partition's registers
(``at_mean_arrival`` in the constraints). The resulting delays are given
below.

===============  ==========  ==========  =============================================
Mode             Period      Max delay   Derivation
===============  ==========  ==========  =============================================
func             888.8 ps    444.4 ps    888.8 / 2, inputs and outputs alike
func, 1.3        800.0 ps    400.0 ps    800.0 / 2, inputs and outputs alike
shift            10,000 ps   5,000 ps    10,000 / 2, inputs and outputs alike
===============  ==========  ==========  =============================================

The minimum delay is 0 in both modes, so hold at the pin is met by each side
on its own. With the 25 ps setup uncertainty the partition keeps
444.4 - 25 = 419.4 ps from an input pin to its first register, and the same
from its last register to an output pin. Release 1.3 runs the core at
800.0 ps, so each side keeps 400.0 - 25 = 375.0 ps; its partition's
constraints derive the budget from their own period in the same way. In run
030 no partition port path of 1.3 was within 40 ps of its budget in flat
timing at SS (Allium-ED Specification, section 18.4). The fast-corner repair at each level
covers the 8 ps hold uncertainty and the skew of the port registers against
the mean.

The top sees the other half through the partition's timing view, whose setup
and hold arcs at each pin stand for the partition's own path to or from its
register. The top's constraints add no delay at the partition pins. Its
stream ports are budgeted separately (400 ps in, 480 ps out) against the
forwarded clock, as the Allium-ED Integration Notes give them in section 4.

The port groups and their treatment are given below.

=================  ====  ========================================  ==========================================
Group              Dir   Ports                                     Treatment
=================  ====  ========================================  ==========================================
``in_*``           in    ``in_valid``, ``in_data``, ``in_row``,    data, half period in each mode
                         ``in_col``
``in_credit*``     out   ``in_credit``, ``in_credit_slot``         data, half period in each mode
``out_*``          out   ``out_valid``, ``out_data``,              data, half period in each mode
                         ``out_row``, ``out_col``, ``out_last``
``out_credit``     in    ``out_credit``                            data, half period in each mode
``cfg_*``          in    ``cfg_start``, ``cfg_width``,             data, half period in each mode
                         ``cfg_height``
``rst_n``          in    ``rst_n``                                 synchronous reset, registered at the top,
                                                                   timed as data
``scan_in``        in    ``scan_in[3:0]``                          half period, data in the shift mode only
``scan_out``       out   ``scan_out[3:0]``                         half period, data in the shift mode only
``scan_en``        in    ``scan_en``                               held by case analysis in sign-off, free in
                                                                   the layout flow for its buffer tree
``test_mode``      in    ``test_mode``                             held by case analysis in sign-off
``clk``            in    ``clk``                                   clock, latency budget of section 2
=================  ====  ========================================  ==========================================


2. Clock latency
================

The insertion budget from the PLL output to any flop is 540 ps at the slow
corner with the 5% late derate, within the specification's limit of 595 ps.
Of it the partition owns 280 ps from its clock pin to its flops, and the top
owns the 260 ps from the PLL output to the partition's clock pin (Allium-ED
Specification, section 10). The partition's share is measured twice, by its
own sign-off as the mean arrival at its registers, and by the project's flat
clock check as the latest arrival inside each placed partition less the
arrival at its pin.


3. IR drop
==========

The static drops of the two levels add on each core rail, so the
specification's 3% of the 0.7 V supply is split as 1.0% (7 mV) for the
partition and 2.0% (14 mV) for the top. The partition's share is measured by
its own sign-off with ideal supplies at its M6 supply pins.


4. Layers and supply pins
=========================

The partition routes its signals on M1 to M6 and keeps M7 and above free for
the top's clock trunk and power grid. Its signal pins are on M4 on the pin
edge. Its supply pins are its M6 straps of VDD and VSS, onto which the top's
M7 straps drop. No supply shape of the partition lies above M6.


5. Measured figures
===================

The tables below are written by ``scripts/budgets.py`` (``make budgets``)
from the partition's sign-off report and timing tables, the top's timing
tables at the partition pins, the project's clock tree and IR sum checks and
the partition's abstract. They must be regenerated after every sign-off run.

.. include:: generated/budgets.rst

In run 016 each port group met its budget with positive slack on both sides
of the boundary in both modes, and the partition's clock, IR and layer figures are
within their shares. The sums of each rail's drop at both levels, 2.19% on
VDD and 1.77% on VSS, are within the 3% core budget, as the sign-off
excerpts record. Figures of paths that touch the SRAMs rest on their
typical-only views and are estimates.
