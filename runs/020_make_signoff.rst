..
   ----------------------------------------------------------------------------
   020_make_signoff.rst - first clean make signoff of release 1.1.1
   ----------------------------------------------------------------------------

==================================================
Run 020: first make signoff of release 1.1.1
==================================================

Commit ``1837e23`` was cloned into an empty folder with an empty build
folder, and ``make signoff THREADS=6 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record`` was started. While release 1.0 was being built, the
clone was fast-forwarded to ``d5e16c2``, which keeps the new flops beside
their templates (run 019, third layout); no input of a 1.0 stage changed.
The bench of the ECO's configuration was still that of release 1.1.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS ed_part: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS allium_ed: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, faults, record
   project-checks: 10 passed, 0 failed
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row
                allium_ed_mirror:goals:nets_rerouted: remove the row
   SIGNOFF FAIL allium_ed_mirror (not signed off): 28 passed; failed: goals;
                not applicable: lock, antenna, rebuilt, faults, record

The ECO stage gave the third layout of run 019 again (671 cells by its own
count, 1,406 nets in its breakdown). Every check of the ECO's top passed but
goals, which failed only because ``signoff/pending`` still listed the nets
rerouted as open: sign-off measured 1,405 against the bound of 1,625 and
asks for the row to go. The row was removed for run 021. The ECO's sign-off
figures are those of run 021, whose layouts are the same.

``make signoff`` went on after the failed check, as it runs every step and
exits with the first failure's status (2 here). The project's checks passed
11 of 11 on the ECO's top, with the bench of release 1.1: flat setup +26.7 ps
at SS, flat hold +8.9 ps (func) and +5.6 ps (shift) at FF, scan shift
through all 20 chains with the six new flops on chain 18 (1,783 flops), SLVT
5.4% at the top. The hand-off was written under the name of release 1.1,
since the clone's commit predates the rename, and its stream ports lay
within -9.9 to +15.6 ps of flat timing (bound +/-20 ps). It is not a release.

.. code-block:: text

   mirror-checks: 11 passed, 0 failed
   MANIFEST PASS: release 1.1, 221 files in build/handoff_1.1, commit d5e16c25b228
   HANDOFF TIMING PASS: 880 stream ports at SS, TT, FF, the view within -9.9
                to +15.6 ps of flat timing without CRPR (bound +/-20 ps)
   make signoff rc=2

Not run: the release bars.
