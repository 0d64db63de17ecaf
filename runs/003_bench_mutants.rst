..
   ----------------------------------------------------------------------------
   003_bench_mutants.rst - first bench, coverage and mutant runs
   ----------------------------------------------------------------------------

=============================================
Run 003: testbench, coverage and mutants
=============================================

Sign-off's function checks were run on the RTL at the top level
(``--only lock,design,bench`` and ``--only mutants,coverage``).

==============  ==========================================================
Check           Result
==============  ==========================================================
design          14 of 14 items
bench           16 of 16 items, 12 runs, ``bench_pixels_per_cycle`` 15.42
coverage        100% of lines and branches
mutants         26 of 30 caught over all modules, 20 of 20 in control logic
==============  ==========================================================

The first four-state runs of the same bench failed with 196 assertion
failures in the first four core cycles after lock. The partition's
assertions were disabled by ``disable iff (reset)``, and the registered reset
is unknown until the clock has run. The assertions now stay off while the
reset is unknown, and every run passes in four states.

Four mutants survived. Two (``ed_lane.sv`` line 200, the lane's read clear,
and ``ed_part.sv`` line 54, the reset value of ``start_q``) change behaviour
only under a reset of one cycle, while the core reset always lasts at least
64 cycles. One (bit 0 of ``diff_i`` inverted in ``diff_i > 8191``) leaves the
comparison unchanged for every value. One (bit 4 of the OR that sets
``u_in_buf.present``) has no test that shows it yet. The count sits exactly
at the bar, so a different draw can fall below it.
