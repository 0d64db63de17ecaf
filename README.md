# Allium-ED

Allium-ED is the phase-only error-diffusion encoder of a holographic near-eye
display processor. It takes 3840 x 2160 complex hologram fields on a 256-bit
AXI4-Stream per eye, diffuses each sample's quantization error to its
neighbours (7/16, 3/16, 5/16, 1/16) and writes 4-bit codes for two 16-level
phase modulators on a 128-bit AXI4-Stream per eye. Four hardened partitions
of four lanes each retire 16 pixels per cycle at 1.125 GHz from the block's
own PLL, in ASAP7. The specification is `doc/specification.rst`, the ports
and protocols are in `doc/interface.rst`.

![routed top level: four partitions either side of the spine, PLL and halo at the south end](doc/img/allium_ed_routed.png)

The static drop maps of run 016 are `doc/img/allium_ed_ir_vdd_run016.png` and
`doc/img/allium_ed_ir_vss_run016.png`; those of run 014, before the top's
grid was mended, are beside them.

## Status

Both levels are **signed off**. One `make signoff` from a clean checkout of
commit `67dd112` (run 016) gave SIGNOFF PASS on the partition `ed_part` and
on the top `allium_ed`, and every one of the project's own checks and the
hand-off timing check passed. Both levels' figures are recorded in
`runs/signoff.csv`, and `signoff/pending` is empty. `signoff run --release`
on the same build then passed at both levels, and that build is **release
1.0** (`doc/release_notes.rst`). The figures below come from run 016.

RTL freeze is at commit `7f253a3`. Later RTL changes need a reason from a
report, a review or a failing test.

| Item | State |
|---|---|
| Specification, interface, reference model | written; the model's own tests pass |
| RTL, both levels, `LANES` = 4 | frozen |
| Testbench, 12 runs | passes in Verilator (sign-off) and in four-state simulation, with the partition checkers in the project's own runs |
| Partition `ed_part` | SIGNOFF PASS, every check (run 016) |
| Top `allium_ed` | SIGNOFF PASS, every check (run 016) |
| Project's own checks | 10 of 10 pass (run 016) |
| Hand-off views | `make handoff`; views within 20 ps of flat timing (run 016) |

## Targets and results

The targets are the specification's. Timing of every path that touches an
SRAM rests on the SRAMs' typical-only views (with the 10% derate), and power
and IR on the macros' stated power, so those figures are estimates. All
figures are from run 016.

| Target | Limit | Measured |
|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, flat | 0.8888 ns, WNS at least 0 | +33.4 ps flat (partition +48.7 ps, top +35.6 ps) |
| Hold at FF, flat | at least 0 | +8.9 ps func, +5.5 ps shift |
| Hold at TT, shift, top | at least 0 | +2.0 ps (thin, kept) |
| Scan shift, 100 MHz | setup and hold met | +720.4 ps setup, +5.5 ps hold |
| Uncertainty | 25 ps setup, 8 ps hold | applied in every mode |
| Throughput | at least 11.9 Gpx/s | 17.35 Gpx/s (15.42 pixels per cycle) |
| Clock insertion, PLL output to any flop | at most 595 ps | 373.6 ps flat, slow corner, late derate |
| Clock skew | at most 100 ps | 31.0 ps flat |
| Stream port registers from the mean arrival | 30 ps (sign-off's rule) | 21.5 ps |
| SLVT share | at most 32% | 8.6% partition, 4.2% top |
| Partition utilization | 52% | 51.95% |
| Die area | 21,980 um2 partition, 119,700 um2 top | 21,969 um2, 119,646 um2 |
| Channel between partitions | at most 12 um | 11.88 um |
| Layers | partitions M1-M6, top M1-M7 | met (sign-off routing) |
| PLL halo clear of cells and foreign wires | clear | clear (`scripts/check_halo.py`) |
| Static IR drop, partition | 1.0% | VDD 0.54%, VSS 0.67% |
| Static IR drop, top | 2.0% | VDD 1.65%, VSS 1.10% |
| Static IR drop, summed per core rail | 3% | VDD 2.19%, VSS 1.77% |
| Static IR drop, PLL supply pins | 2% | 1.24% (VDD_PLL), 0.07% (VSS_PLL) |
| DRC, LVS, routing | clean | clean at both levels |
| Partition cells | about 26,000 (limit 52,000) | 20,650 synthesized, 25,597 placed |
| Top cells | about 13,000 (limit 26,000) | 23,272 synthesized, 36,974 placed |
| Die, placed standard cells | about 117,000 | 139,362 (taps and fill aside) |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 86.7% and 100% |

Placed counts leave out taps and fill, and include the clock tree and every
repair buffer (`doc/generated/cells.rst`).

Sign-off's RTL check of the partition proves 20,949 of its 20,957 compare
points. The other eight, the next states of the quantizer's `s2_within_mid`
and `s2_within_near` registers in the four lanes, rest on 64 random runs of
20,000 cycles without a difference. `make equiv-part-final`, run on the build
of run 016 after the release, proves the routed partition equal to the RTL at
its 154 outputs and the 1,132 input pins of its SRAMs, with the registers not
paired one to one, so no difference in those eight registers reaches an output
or an SRAM. A register-by-register proof leaves the same eight points
undecided. On a copy of the netlist whose gate in front of lane 0's
`s2_within_mid` register was changed from AO221 to OA221, the same target
fails at a write-data pin of an error-row SRAM (`runs/016_make_signoff.rst`).

## Open items and weaknesses

Nothing is open in sign-off. These are known weaknesses, each written down
where it is handled.

| Item | State |
|---|---|
| Thin margins | shift hold at TT +2.0 ps and the port registers' 21.5 ps spread against 30 ps; kept, reported each run |
| Top cell count | 23,272 against the plan's 13,000: registers the interface needs and repair on the spine's buses (Allium-ED Specification, section 9) |
| Four surviving mutants | 26 of 30 caught, at the bar; each shown to change no output, two by kept formal proofs (`make formal-mutants`, outside CI) |
| Partition checkers | run in the project's bench runs and unit testbench only, since sign-off's bench may not reach inside the design |
| PLL | a behavioural model and abstract; its own layout must replace the placeholder cell (`doc/integration.rst`, section 10) |
| Quantizer registers of the partition | eight are proved only through the outputs and SRAM pins they reach, by `make equiv-part-final`, which neither `make signoff` nor CI runs |
| Spare cells | none at either level, and every free site holds plain fill, so any later metal-only change needs new base layers as well |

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
| `make ci` | the landing checks, the test command of CI (about 15 minutes at `THREADS=4`) |
| `make signoff` | both levels from RTL to GDS, sign-off on each, the project's own checks, and the hand-off views with their timing check (about 1.3 hours at `THREADS=6`) |
| `make place-part`, `make place-top` | synthesis and layout of a level through placement |
| `make views-part`, `make gds-part`, `make gds-top`, `make handoff` | partition views, GDS, and the hand-off folder |
| `make project-checks`, `make check-faults` | the project's own checks, and each check on its planted fault |
| `make check-checkers`, `make formal-mutants` | the partition checkers on planted RTL faults; the proofs of two surviving mutants |
| `make docs` | the generated tables and pictures of the documents, from a finished build |
| `tests/run_bench.sh` | every testbench run in Verilator and in four-state simulation |
| `python3 model/test_model.py` | the reference model's own tests |

`make ci` runs `scripts/ci.sh`: the model's tests; the partition checkers on
their planted faults; sign-off's lock, design, bench, coverage and mutant
checks at the top; both levels through placement with the floorplan, scan
and halo checks; the equivalence proof of the placed partition against the
RTL; sign-off's early run on both levels; and the check that sign-off's IR
feed points are the power-grid stage's bumps. It ends with a line
`ci: N passed, N failed`.

## Hand-off views

`make handoff` writes every view for chip integration into `build/handoff`
from the signed-off layouts, with a manifest of each file's stage, sign-off
run, commit and hash: the top's GDS with the partitions merged and the PLL
as a placeholder cell, the top's LEF and its Liberty and SPEF at SS, TT and
FF, both levels' netlists and SDCs, and the partition's and PLL's views.
The full sign-off reports and the project's flat checks are copied under
`build/handoff/reports`. `make check-handoff-timing` compares the top's views
with flat timing. The
integration notes are `doc/integration.rst` and the partition budgets
`doc/budgets.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | simulation models of the SRAM macros, the PLL and three kit cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | cases, unit testbenches, scan and fault tests, the bench runner |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, views |
| `tools/` | tool command lines, the synthesis script, tool versions |
| `views/` | the PLL's abstract and timing views and their generator |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, budgets, design review, release notes |
| `runs/` | the run table, recorded sign-off figures and records of deciding runs |
