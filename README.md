# Allium-ED

Allium-ED is the phase-only error-diffusion encoder of a holographic near-eye
display processor. It takes 3840 x 2160 complex hologram fields on a 256-bit
AXI4-Stream per eye, diffuses each sample's quantization error to its
neighbours (7/16, 3/16, 5/16, 1/16) and writes 4-bit codes for two 16-level
phase modulators on a 128-bit AXI4-Stream per eye. Four hardened partitions
of four lanes each retire 16 pixels per cycle at 1.125 GHz from the block's
own PLL, in ASAP7. Releases 1.1 and 1.1.1 can mirror each eye's codes
horizontally, for a modulator that is mounted mirrored. The specification is
`doc/specification.rst`, the ports and protocols are in `doc/interface.rst`.

![routed top level: four partitions either side of the spine, PLL and halo at the south end](doc/img/allium_ed_routed.png)

The static drop maps of run 016 are `doc/img/allium_ed_ir_vdd_run016.png` and
`doc/img/allium_ed_ir_vss_run016.png`; those of run 014, before the top's
grid was mended, are beside them.

## Status

The current release is **1.1.1**. Like release 1.1 it adds a horizontal
mirror of each eye's codes (bit 13 of a configuration beat) as a functional
ECO on the routed 1.0 top, and it makes that ECO within its own bounds by
reversing the codes once per eye, at the egress port registers. One `make
signoff` from a clean checkout of commit `83fd0d2` (run 021) rebuilt release
1.0 and then the ECO, and gave:

| Level | Verdict, run 021 | Release bars, same build |
|---|---|---|
| Partition `ed_part` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| Top `allium_ed`, release 1.0 | SIGNOFF PASS, 28 checks | passed in run 016 |
| Top `allium_ed_mirror`, release 1.1.1 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

The project's own checks passed 10 of 10 on the 1.0 top and 11 of 11 on the
ECO's top, and the hand-off timing check passed on the 1.1.1 views (-9.9 to
+15.6 ps of flat timing). Release 1.1.1 is signed off on every level. One
bench item falls short: with sign-off's second mutant draw (`--seed 2`),
which sign-off does not judge, the bench catches 25 of 30, under the 85% bar
(see the weaknesses below).

Release 1.1 (commit `17770b2`, run 018) stays recorded in
`doc/release_notes.rst`: it was open on the ECO's rerouted nets, 1,976
against the bound of 1,625. Release 1.1.1 reroutes 1,405 and adds 644 cells
(bound 838). Release 1.0 stays signed off and buildable (run 016).

RTL freeze of 1.0 is at commit `7f253a3`. The 1.0 RTL, testbench, model and
scripts are unchanged by the mirror, whose RTL, testbench and model changes
are the patches in `eco/mirror/`, applied by make to a copy in the build
folder.

| Item | State |
|---|---|
| Specification, interface, reference model | written, with the mirror of 1.1 and its 1.1.1 placement marked as new; the model's own tests pass on both versions |
| RTL, both levels, `LANES` = 4 | frozen at 1.0; the mirror is a patch of `ed_cfg`, `ed_egress` and the top module |
| Testbench | 12 runs for 1.0; 18 for 1.1.1, in Verilator and in four-state simulation, with a mirrored case of the reference model replayed bit for bit |
| Partition `ed_part` | SIGNOFF PASS, every check (run 021, equal to run 016) |
| Top, release 1.0 | SIGNOFF PASS, every check (runs 016 and 021) |
| Top, release 1.1.1 ECO | SIGNOFF PASS, every check, within its own bounds (run 021) |
| Project's own checks | 10 of 10 on 1.0, 11 of 11 on 1.1.1 (run 021) |
| Hand-off views | `make handoff` writes 1.1.1, `make handoff RELEASE=1.0` writes 1.0; views within 20 ps of flat timing |

## Targets and results

The targets are the specification's. Timing of every path that touches an
SRAM rests on the SRAMs' typical-only views (with the 10% derate), and power
and IR on the macros' stated power, so those figures are estimates. The
figures are from run 021, on the ECO's top where the releases differ, with
release 1.0's figures of run 016 beside them.

| Target | Limit | Release 1.1.1, run 021 | Release 1.0, run 016 |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, flat | 0.8888 ns, WNS at least 0 | +26.7 ps flat (top +26.7 ps) | +33.4 ps flat (top +35.6 ps) |
| Hold at FF, flat | at least 0 | +8.9 ps func, +5.6 ps shift | +8.9 ps func, +5.5 ps shift |
| Hold at TT, shift, top | at least 0 | +2.3 ps (thin, kept) | +2.0 ps |
| Scan shift, 100 MHz | setup and hold met | +720.4 ps setup, +5.6 ps hold | +720.4 ps, +5.5 ps |
| Uncertainty | 25 ps setup, 8 ps hold | applied in every mode | applied in every mode |
| Throughput | at least 11.9 Gpx/s | 17.35 Gpx/s (15.42 pixels per cycle, also with one eye mirrored) | 17.35 Gpx/s |
| Clock insertion, PLL output to any flop | at most 595 ps | 373.6 ps flat, slow corner, late derate | 373.6 ps |
| Clock skew | at most 100 ps | 31.0 ps flat | 31.0 ps |
| Stream port registers from the mean arrival | 30 ps (sign-off's rule) | 21.0 ps | 21.5 ps |
| SLVT share | at most 32% | 8.6% partition, 5.4% top | 8.6%, 4.2% |
| Partition utilization | 52% | 51.95% | 51.95% |
| Die area | 21,980 um2 partition, 119,700 um2 top | 21,969 um2, 119,646 um2 | the same |
| Channel between partitions | at most 12 um | 11.88 um | 11.88 um |
| Layers | partitions M1-M6, top M1-M7 | met (sign-off routing) | met |
| PLL halo clear of cells and foreign wires | clear | clear (`scripts/check_halo.py`) | clear |
| Static IR drop, partition | 1.0% | VDD 0.54%, VSS 0.67% | the same |
| Static IR drop, top | 2.0% | VDD 1.65%, VSS 1.10% | VDD 1.65%, VSS 1.10% |
| Static IR drop, summed per core rail | 3% | VDD 2.19%, VSS 1.77% | VDD 2.19%, VSS 1.77% |
| Static IR drop, PLL supply pins | 2% | 1.24% (VDD_PLL), 0.07% (VSS_PLL) | the same |
| DRC, LVS, routing | clean | clean at every level | clean |
| Partition cells | about 26,000 (limit 52,000) | 20,650 synthesized, 25,597 placed | the same |
| Top cells | about 13,000 (limit 26,000) | 24,146 synthesized, 37,618 placed | 23,272, 36,974 |
| Die, placed standard cells | about 117,000 | 140,006 (taps and fill aside) | 139,362 |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 90% and 100% | 100%; 86.7% and 100% |

Placed counts leave out taps and fill, and include the clock tree and every
repair buffer. The figures of the ECO against its estimates (Allium-ED
Specification, section 15.5) and bounds are given below, from the ECO's
sign-off.

| ECO figure | Estimate 1.1.1 | Bound | Release 1.1, run 018 | Release 1.1.1, run 021 |
|---|---|---|---|---|
| Cells added | about 500 | at most 838 | 803 | 644 |
| Nets rerouted | about 1,130 | at most 1,625 | 1,976 | 1,405 |
| Start cells moved, resized, removed | none | none | none | none |

![the mirror ECO's added cells in red: the code selects at the egress port registers in the west and east channels, the column logic and flops in the spine](doc/img/allium_ed_mirror_eco.png)

Sign-off's RTL check of the partition proves 20,949 of its 20,957 compare
points. The other eight, the next states of the quantizer's `s2_within_mid`
and `s2_within_near` registers in the four lanes, rest on 64 random runs of
20,000 cycles without a difference. `make equiv-part-final`, which `make
signoff` runs from release 1.1 on, proves the routed partition equal to the
RTL at its 154 outputs and the 1,132 input pins of its SRAMs, with the
registers not paired one to one, so no difference in those eight registers
reaches an output or an SRAM. A register-by-register proof leaves the same
eight points undecided. On a copy of the netlist whose gate in front of lane
0's `s2_within_mid` register was changed from AO221 to OA221, the same target
fails at a write-data pin of an error-row SRAM (`runs/016_make_signoff.rst`).

## Open items and weaknesses

Nothing is open in sign-off, and `signoff/pending` is empty. These are known weaknesses, each written down where it is
handled.

| Item | State |
|---|---|
| Thin margins | shift hold at TT +2.3 ps at the top, and the port registers' 21.0 ps spread against 30 ps; kept, reported each run |
| Setup of the ECO's top | +26.7 ps at SS against +35.3 ps in release 1.1: the code selects add a buffer and a select after the port registers' input logic, and the worst path runs from the occupancy counts through the merge, the code table and the select of the opposite code |
| Top cell count | 23,272 synthesized against the plan's 13,000 (24,146 with the mirror): registers the interface needs and repair on the spine's buses (Allium-ED Specification, section 9) |
| Surviving mutants | at the bar in both releases; each of 1.0's shown to change no output, two by kept formal proofs (`make formal-mutants`, outside CI) |
| Second mutant draw of the mirror bench | with `--seed 2` the 1.1.1 bench catches 25 of 30 (83.3%, under the 85% bar) and 17 of 20 control mutants, all survivors in 1.0's logic: 25 proved to change no output (`make formal-mutants-eco`); the proofs of 4, 27 and controls 102 and 104 in the error-row buffer end undecided (`make formal-mutants-eco-err-row` fails); 17, a strap bit that the PLL model ignores, has no proof; 0 and 92 reach their state in the bench and still survive, so they need a better test (`tests/formal/eco_proofs.rst`) |
| Mirror bench runs | the reset value of the mirror flag can't be seen at the ports, since a legal configuration always sets it; the bench does not observe which partition a sub-field takes |
| Bench runs in sign-off | sign-off's bench takes twelve runs, so six 1.0 runs are in the extra bench of the ECO's configuration, which counts them for coverage and mutants; `make check-bench-mirror` runs all eighteen |
| Partition checkers | run in the project's bench runs and unit testbench only, since sign-off's bench may not reach inside the design |
| PLL | a behavioural model and abstract; its own layout must replace the placeholder cell (`doc/integration.rst`, section 10) |
| Quantizer registers of the partition | eight are proved only through the outputs and SRAM pins they reach, by `make equiv-part-final` |
| Spare cells | none at either level, and every free site holds plain fill, so any later metal-only change needs new base layers as well |
| ECO breakdown | `scripts/eco_net_breakdown.py` counts 1,406 rerouted nets where sign-off counts 1,405; it is a diagnosis, and sign-off's goals judge |

## Building and testing

The project needs the sign-off command `signoff` (version 1.6d), which judges
every level, and the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in [tools/README.rst](tools/README.rst),
plus Verilator, OpenROAD, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is the build folder, and
`make BUILD=DIR ...` uses another. Stages rerun when the content of their
inputs changes. Layout results repeat exactly at a fixed `THREADS`; the
figures here were made with `THREADS=6`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command of CI (about 16 minutes at `THREADS=4`) |
| `make signoff` | both levels of 1.0 from RTL to GDS, sign-off on each and the project's own checks, then the mirror ECO of 1.1.1 with its sign-off and checks, and the 1.1.1 hand-off views with their timing check (about 1 hour 40 minutes at `THREADS=6 SIGNOFF_THREADS=12`) |
| `make place-part`, `make place-top` | synthesis and layout of a level through placement |
| `make views-part`, `make gds-part`, `make gds-top`, `make handoff` | partition views, GDS, and the hand-off folder (`RELEASE=1.0` or 1.1.1) |
| `make mirror-src`, `make eco-mirror`, `make signoff-mirror`, `make mirror-checks` | the patched sources of the mirror, the ECO on the routed 1.0 top with its breakdown of changed nets, its sign-off and the project's checks on it |
| `make eco-path-slack`, `make check-mirror-cases` | flat slack of the egress paths on the signed-off 1.0 top; the mirrored reference case against the patched model |
| `make project-checks`, `make check-faults` | the project's own checks, and each check on its planted fault |
| `make check-checkers`, `make formal-mutants`, `make formal-mutants-eco` | the partition checkers on planted RTL faults; the proofs of surviving mutants that change no output |
| `make docs` | the generated tables and pictures of the documents, from a finished build |
| `tests/run_bench.sh` | every testbench run in Verilator and in four-state simulation (`DESIGN_FILE` names the patched copy's design file) |
| `python3 model/test_model.py` | the reference model's own tests |

`make ci` runs `scripts/ci.sh`: the model's tests; the partition checkers on
their planted faults; sign-off's lock, design, bench, coverage and mutant
checks at the top; the patched sources of the mirror with their model's
tests, the mirrored reference case, and sign-off's lock, design and bench
checks on the ECO's configuration; both
levels through placement with the floorplan, scan and halo checks; the
equivalence proof of the placed partition against the RTL; sign-off's early
run on both levels; and the check that sign-off's IR feed points are the
power-grid stage's bumps. It ends with a line `ci: N passed, N failed`.

## Hand-off views

`make handoff` writes every view of release 1.1.1 for chip integration into
`build/handoff_1.1.1` from the ECO's signed-off layout, with a manifest of each
file's stage, sign-off run, commit and hash: the top's GDS with the
partitions merged and the PLL as a placeholder cell, the top's LEF and its
Liberty and SPEF at SS, TT and FF, both levels' netlists and SDCs, and the
partition's and PLL's views. The full sign-off reports and the project's
flat checks are copied under `reports/`. `make handoff RELEASE=1.0` writes
release 1.0 into `build/handoff`. `make check-handoff-timing` compares the
top's views with flat timing. The integration notes are `doc/integration.rst`
and the partition budgets `doc/budgets.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | simulation models of the SRAM macros, the PLL and three kit cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | cases, unit testbenches, scan and fault tests, the bench runner |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, views, the mirror ECO |
| `tools/` | tool command lines, the synthesis script, tool versions |
| `views/` | the PLL's abstract and timing views and their generator |
| `signoff/` | sign-off configurations, locked limits and open items |
| `eco/` | the RTL, testbench and model patches of the mirror, its bench runs and its mirrored reference case |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, budgets, design review, release notes |
| `runs/` | the run table, recorded sign-off figures and records of deciding runs |
