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

![routed top level of release 1.2: four partitions either side of the spine, PLL and halo at the south end, the clock trunk on M6 and M7](doc/img/allium_ed_r12_routed.png)

![the 1.2.1 interlock ECO in the channel beside the spine: the 31 spares used in red, the free spares in orange, new wiring by layer (M2 green, M3 blue, M4 yellow, M5 magenta) and the kept wiring of changed nets in grey](doc/img/allium_ed_r121_eco.png)

The ECO's picture is drawn by `scripts/interlock_picture.py` (`make
r12-picture-r121`) from the 1.2 and 1.2.1 DEFs.

The picture of release 1.0's routed top is `doc/img/allium_ed_routed.png`.
The static drop maps of run 016 are `doc/img/allium_ed_ir_vdd_run016.png` and
`doc/img/allium_ed_ir_vss_run016.png`; those of run 014, before the top's
grid was mended, are beside them.

## Status

The current release is **1.2.1**. It adds one rule to release 1.2: a first
segment whose tag is still carried by a sub-field held in one of its eye's
partitions waits until that sub-field's tlast has left on `m_axis`, so two
sub-fields with one tag never interleave there (Allium-ED Specification,
section 17). The change is a metal-only ECO on the spare cells of the final
1.2 top: 31 spares joined, 58 nets rerouted on M2 to M5, no cell added,
moved, resized or removed, and the masks V1, M2, V2, M3, V3, M4, V4 and M5
made again. Release 1.2.1 is a drop-in replacement for 1.2, whose outline,
pins, abstract and partition it keeps.

The ECO was made and signed off on a rebuild of release 1.2 whose top and
partition GDS, top DEF and netlist have the recorded hashes (run 027,
commit `65d49a7`). One `make signoff` from a clean checkout of commit
`93d061e` (run 028, `runs/028_make_signoff.rst`) then rebuilt and signed
off releases 1.0, 1.1.1, 1.2 and 1.2.1 with the project's checks, and gave
the same layouts, figures and verdicts:

| Level | Verdict, run 028 |
|---|---|
| Top `allium_ed_r121`, release 1.2.1 | SIGNOFF OPEN, 27 checks passed; open: frozen (M1) and levels (28 in run 027, where the lock was also compared) |
| Partition, release 1.2's `ed_part_r12` | SIGNOFF OPEN, 26 checks passed, its power goal open |
| Top `allium_ed_r121` at the release bars | SIGNOFF FAIL, 28 checks passed, failed on frozen and levels alone |

| Goal of 1.2.1 | Limit | Runs 027 and 028 |
|---|---|---|
| Cells added, removed, moved, resized, fill included | none | none |
| Nets rerouted | at most 200 | 58 |
| Shapes changed on M6, V6, M7 | none | none |
| Shapes changed on M1 | none | 56 new VIA12 cuts by sign-off's count (open); the M1 mask is equal |
| Setup WNS, SS | at least +25 ps | +37.9 ps sign-off, +37.9 ps flat |
| Hold WNS, every corner and mode | at least +2 ps | +7.4 ps |
| Port registers from the mean arrival | at most 30 ps | 21.3 ps |
| Top power, workload | at most 148.0 mW | 147.91 mW |
| `bench_pixels_per_cycle` | 15.42 | 15.42 |
| Top LEF | equal to 1.2's | equal, same SHA-256 (`make check-handoff-kept`) |

Two items of the 1.2.1 top are open and stand in `signoff/pending`.
Sign-off's frozen check counts each new VIA12 as a change of M1, and a
spare's open output can't be joined without one; the merged M1 mask of the
two releases is equal (XOR area 0), which `make r12-check-masks-r121`
checks in its place, so the row's reason starts with `tool:`. The levels
check reads release 1.2's partition, open on its power goal. In run 028
every level of 1.0, 1.1.1 and 1.2 kept its verdict, and the hand-off views
kept their hashes: those of 1.0 and 1.1.1 as in run 021, those of 1.2 as
committed from run 025, and the 18 files of 1.2.1 that must stay as in 1.2.

Release 1.2 stays as run 025 recorded it, and run 028 repeated it. One
`make signoff` from a clean checkout of commit `cb2be03` (run 025) rebuilt
and signed off release 1.0, the 1.1.1 ECO and release 1.2, and then signed
off both levels of release 1.2 again at the release bars, and gave:

| Level | Verdict, runs 025 and 028 |
|---|---|
| Partition `ed_part`, releases 1.0 and 1.1.1 | SIGNOFF PASS, 27 checks |
| Top `allium_ed`, release 1.0 | SIGNOFF PASS, 28 checks |
| Top `allium_ed_mirror`, release 1.1.1 | SIGNOFF PASS, 29 checks |
| Partition `ed_part_r12`, release 1.2 | SIGNOFF OPEN, 26 checks passed, its power goal open |
| Top `allium_ed_r12`, release 1.2 | SIGNOFF OPEN, 26 checks passed, its power goal and the partition's verdict open |
| Both levels of release 1.2 at the release bars | SIGNOFF FAIL, 27 checks passed, failed on the same items alone |

The run ended with exit code 2, from the release bars alone
(`runs/025_make_signoff.rst`). Every final DEF and GDS equals run 024's
byte for byte, and so do sign-off's record and the generated tables. The
hand-off views of releases 1.0 and 1.1.1 keep the SHA-256 of run 021, file
for file, and those of release 1.2 are committed in
`runs/025_handoff_1.2.sha256`. A rebuild of 1.2 in a new build folder
(run 027) gave the same top and partition GDS, top DEF and netlist.

Release 1.2 meets every target of the specification and its own targets on
cells, timing, SLVT count, utilization and spare cells. Its two power
targets are open after three attempts each and stand in `signoff/pending`:
the partition draws 30.76 mW against at most 29.5 mW, and the die
147.9 mW against at most 142.5 mW. Flops and the clock tree draw 70% of
a partition's standard-cell power, and none of the plan's measures changes
them (runs 023 and 024). So release 1.2 fails the release bars, which allow
nothing open, on these rows alone; releases 1.1.1 and 1.0 stay signed off,
and their hand-off views keep the hashes of run 021.

The outline of release 1.2 is new (the die is 1.52 um narrower), so its
hand-off LEF differs from 1.1.1's. Release 1.1 (commit `17770b2`, run 018)
stays recorded in `doc/release_notes.rst`.

RTL freeze of 1.0 is at commit `7f253a3`. The 1.0 RTL, testbench, model and
scripts are unchanged by the mirror, whose RTL, testbench and model changes
are the patches in `eco/mirror/`, applied by make to a copy in the build
folder. Release 1.2's flow scripts and settings are in `flow/r12/`, and its
make in `flow/r12.mk`, so the scripts that build 1.0 and 1.1.1 are unchanged.

| Item | State |
|---|---|
| Specification, interface, reference model | written, with the mirror of 1.1 and the measures of 1.2; the model's own tests pass on both versions |
| RTL, both levels, `LANES` = 4 | frozen at 1.0; the mirror is a patch of `ed_cfg`, `ed_egress` and the top module |
| Testbench | 12 runs for 1.0; 18 for 1.1.1 and 1.2, with a mirrored case of the reference model replayed bit for bit; a credit testbench of long egress stalls in 1.2's extra bench; 21 for 1.2.1, with three interlock runs, a tag-interleave check on each eye's `m_axis` and an input-credit checker |
| Partition `ed_part` (1.0, 1.1.1) | SIGNOFF PASS, every check (runs 025 and 028, equal to runs 021 and 024) |
| Top, release 1.0 | SIGNOFF PASS, every check (runs 021, 024, 025 and 028) |
| Top, release 1.1.1 ECO | SIGNOFF PASS, every check, within its own bounds (runs 021, 024, 025 and 028) |
| Release 1.2, both levels | every check passes but the power goals, which are open (runs 024, 025 and 028) |
| Release 1.2.1 top | every goal met; open: sign-off's frozen M1 item (56 VIA12, the mask equal) and the levels check on 1.2's partition; at the release bars it fails on these two alone (runs 027 and 028) |
| Project's own checks | 10 of 10 on 1.0, 11 of 11 on 1.1.1, 11 of 11 on 1.2 with flat hold at FF and TT, SLVT counts and the die's cells (runs 024, 025 and 028); 13 of 13 on 1.2.1 with the mask comparison and all 21 bench runs (runs 027 and 028) |
| Hand-off views | `make handoff` writes 1.2.1, `RELEASE=1.2`, `RELEASE=1.1.1` and `RELEASE=1.0` the earlier ones; 1.0's and 1.1.1's 26 view files keep run 021's hashes, 1.2's are those of run 025, and 18 of 1.2.1's must equal 1.2's |

## Targets and results

The targets are the specification's, and release 1.2 adds its own (Allium-ED
Specification, section 16). Timing of every path that touches an SRAM rests
on the SRAMs' typical-only views (with the 10% derate), and power and IR on
the macros' stated power, so those figures are estimates. The figures of
releases 1.2 and 1.1.1 are from run 024 on commit `f4337ca`, and run 025 on
commit `cb2be03` and run 028 on commit `93d061e` gave the same layouts and
figures; those of 1.1.1 equal run 021's.

| Target | Limit | Release 1.2, run 024 | Release 1.1.1, run 024 |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, flat | 0.8888 ns, WNS at least 0 (1.2: +25 ps) | +39.7 ps flat (top +41.6 ps) | +26.7 ps flat (top +26.7 ps) |
| Hold, flat, FF and TT | at least 0 (1.2: +2 ps) | func +7.4 and +13.4 ps, shift +7.4 and +13.4 ps | func +8.9 ps, shift +5.6 ps at FF |
| Hold, sign-off, every corner and mode | at least 0 (1.2: +2 ps) | +7.4 ps top, +8.3 ps partition | +2.3 ps (shift, TT, top) |
| Scan shift, 100 MHz | setup and hold met | +691.3 ps setup | +720.4 ps setup |
| Uncertainty | 25 ps setup, 8 ps hold | applied in every mode | applied in every mode |
| Throughput | at least 11.9 Gpx/s | 17.35 Gpx/s (15.42 pixels per cycle) | 17.35 Gpx/s |
| Clock insertion, PLL output to any flop | at most 595 ps | 376.0 ps flat | 373.6 ps |
| Clock skew | at most 100 ps | 29.5 ps flat | 31.0 ps |
| Stream port registers from the mean arrival | 30 ps (sign-off's rule) | 21.3 ps | 21.0 ps |
| SLVT cells | at most 32% (1.2: no more than run 021's) | 2,066 (8.4%) partition, 626 (1.9%) top | 2,189 (8.6%), 2,015 (5.4%) |
| Partition utilization | 52% | 52.0% (2,264 sites) | 51.95% |
| Die area | 21,980 um2 partition, 119,700 um2 top | 21,838 um2, 119,105 um2 | 21,969 um2, 119,646 um2 |
| Channel between partitions | at most 12 um | 11.88 um | 11.88 um |
| Layers | partitions M1-M6, top M1-M7 | met (sign-off routing) | met |
| PLL halo clear of cells and foreign wires | clear | clear (`scripts/check_halo.py`) | clear |
| Static IR drop, partition | 1.0% | VDD 0.43%, VSS 0.46% | VDD 0.54%, VSS 0.67% |
| Static IR drop, top | 2.0% | VDD 1.66%, VSS 1.07% | VDD 1.65%, VSS 1.10% |
| Static IR drop, summed per core rail | 3% | VDD 2.09%, VSS 1.53% | VDD 2.19%, VSS 1.77% |
| Static IR drop, PLL supply pins | 2% | 1.24% (VDD_PLL), 0.07% (VSS_PLL) | the same |
| DRC, LVS, routing | clean | clean at every level | clean |
| Power, workload | 1.2: partition 29.5 mW, die 142.5 mW | 30.76 mW, 147.9 mW (open) | 30.83 mW, 149.6 mW |
| Die, placed standard cells | about 117,000 (1.2: at most 130,000, spares aside) | 128,769 | 140,006 |
| Partition cells | about 26,000 (limit 52,000) | 24,559 placed, 320 of them spare | 20,650 synthesized, 25,597 placed |
| Top cells | about 13,000 (limit 26,000) | 23,892 synthesized, 32,133 placed, 320 of them spare | 24,146 synthesized, 37,618 placed |
| Spare cells | 1.2: about 1% of each level | 1.30% partition, 1.00% top | none |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 90% and 100% | 100%; 90% and 100% |

Placed counts leave out taps and fill, and include the clock tree, every
repair buffer and the spare cells. The figures of the ECO against its estimates (Allium-ED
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

Five rows stand in `signoff/pending`. Three are release 1.2's power: the
partition's goal (30.76 mW against 29.5 mW), the top's goal (147.9 mW
against 142.5 mW), and the top's levels check, which reads the partition's
open verdict. Two are release 1.2.1's: the frozen M1 item, whose reason
starts with `tool:` (56 new VIA12 cuts by sign-off's count, the M1 mask
equal), and its levels check on 1.2's partition. Releases 1.0 and 1.1.1
have nothing open. These are the known
weaknesses, each written down where it is handled.

| Item | State |
|---|---|
| Power of release 1.2 | flops and the clock tree and gates draw 8.9 of a partition's 12.8 mW of standard-cell power, and none of the plan's measures changes them; three attempts on the partition gave 0.07 mW in all, and clock gates at the top, which saved 2.96 mW there, broke the tree bounds (runs 023 and 024) |
| Release bars of 1.2 and 1.2.1 | run in runs 025 and 028: the 1.2 levels fail on the three rows of `signoff/pending` for 1.2 and the 1.2.1 top on its two rows, and on nothing else |
| Release 1.2.1 | the frozen M1 item, for which the mask comparison stands in; the second mutant draw's mutant 0 (a credit count reloaded every cycle) is seen only by the new credit checker, which sign-off's bench does not build; the tag-interleave check fires only where the sink holds back several segments; setup +37.9 ps on eye 1's path through three x1 spare levels |
| Thin margins | release 1.1.1: shift hold at TT +2.3 ps at the top, the port registers' 21.0 ps spread against 30 ps; release 1.2: the partition's setup at SS (+41.7 ps at the level) and the port registers' 21.3 ps spread |
| Hold at TT | the layout's repair loads only the slow and fast corners; release 1.2 pads the strap registers, whose shift hold is thinnest at TT, and reads flat hold at TT in both modes every run |
| Setup of the ECO's top | +26.7 ps at SS against +35.3 ps in release 1.1: the code selects add a buffer and a select after the port registers' input logic |
| Top cell count | 23,892 synthesized in release 1.2 against the plan's 13,000: registers the interface needs; release 1.2 places 32,133 where 1.1.1 placed 37,618 |
| Surviving mutants | at the bar in every release; each of 1.0's shown to change no output, two by kept formal proofs (`make formal-mutants`, outside CI) |
| Second mutant draw of the mirror bench | with `--seed 2` the benches of 1.1.1 and 1.2 catch 25 of 30 (83.3%, under the 85% bar) and 17 of 20 control mutants: 25 proved to change no output, and 4, 27, 102 and 104 too, by induction (`make formal-mutants-eco-err-row-induct`, outside CI), where their bit-level proofs end undecided; 17, a strap bit that the PLL model ignores, has no proof; 0 and 92 (scheduler slots 8 and 5) survive the credit testbench, since under a legal source the slot that runs out first in a stall is always one of slots 9 to 15 (`tests/formal/eco_proofs.rst`) |
| Mirror bench runs | the reset value of the mirror flag can't be seen at the ports, since a legal configuration always sets it; the bench does not observe which partition a sub-field takes |
| Bench runs in sign-off | sign-off's bench takes twelve runs, so six 1.0 runs (and in 1.2 the credit testbench) are in the extra bench, which counts them for coverage and mutants; `make check-bench-mirror` runs all eighteen |
| Partition checkers | run in the project's bench runs and unit testbench only, since sign-off's bench may not reach inside the design |
| PLL | a behavioural model and abstract; its own layout must replace the placeholder cell (`doc/integration.rst`, section 10) |
| Quantizer registers of the partition | eight are proved only through the outputs and SRAM pins they reach, by `make equiv-part-final` |
| Spare cells | none in releases 1.0 and 1.1.1; release 1.2 carries 32 groups of gates at each level, but no spare flops |
| Flat shift checks before run 022 | held scan_en at its port, so the partitions' gated registers were untimed in flat shift timing up to run 021 |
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
| `make ci` | the landing checks, the test command of CI (about 25 minutes at `THREADS=4`) |
| `make signoff` | both levels of 1.0 from RTL to GDS, sign-off on each and the project's own checks, then the mirror ECO of 1.1.1 with its sign-off and checks, the hand-off views of 1.0 and 1.1.1 with their hashes against run 021, then both levels of 1.2 with sign-off, its checks and its hand-off views with their hashes against run 025, then the 1.2.1 ECO on the final 1.2 top with its proof, sign-off, checks, faults and hand-off views, and the release bars of 1.2 and 1.2.1; the 1.0 and 1.2 sides run as two makes side by side, with their logs in `build/logs/signoff/` (about 4 hours at `THREADS=6 SIGNOFF_THREADS=8`, run 028) |
| `make r12-TARGET` | any target of either level in release 1.2's build (`build/r12/`), for example `make r12-place-part`, `make r12-signoff-top`, `make r12-project-checks` |
| `make r12-r121-equiv-patch`, `make r12-r121-eco`, `make r12-signoff-r121`, `make r12-r121-checks` | the 1.2.1 interlock: the hand patch proved against the synthesis of the patched RTL, the ECO on the final 1.2 top, its sign-off and the project's checks on it |
| `make r12-check-masks-r121`, `make r12-r121-slack`, `make r12-r121-faults` | the masks that differ between the 1.2 and 1.2.1 top GDS, the slack through the patched pins, and each 1.2.1 check on its planted fault |
| `make power-classes`, `make hold-gap` | sign-off's power by cell class, and the repair's hold estimate against sign-off and flat timing |
| `make place-part`, `make place-top` | synthesis and layout of a level through placement |
| `make views-part`, `make gds-part`, `make gds-top`, `make handoff` | partition views, GDS, and the hand-off folder (release 1.2.1, or `RELEASE=1.0`, 1.1.1 or 1.2) |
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
power-grid stage's bumps; release 1.2's partition to its views, its top
through the clock stage, its bump feed points and the credit testbench; and
the patched sources of 1.2.1 with their model's tests and sign-off's lock,
design and bench checks on its configuration. It ends with a line `ci: N
passed, N failed`.

## Hand-off views

`make handoff` writes every view of release 1.2.1 for chip integration into
`build/r12/handoff_1.2.1` from its sign-off layouts, with a manifest of each
file's stage, sign-off run, commit and hash: the top's GDS with the
partitions merged and the PLL as a placeholder cell, the top's LEF and its
Liberty and SPEF at SS, TT and FF, both levels' netlists and SDCs, and the
partition's and PLL's views. The full sign-off reports and the project's
flat checks are copied under `reports/`. `make check-handoff-kept` compares
the 18 files that release 1.2.1 must keep, its LEF among them, with release
1.2's hashes. `make handoff RELEASE=1.2` writes release 1.2 into
`build/r12/handoff_1.2`, and `make check-handoff-hashes RELEASE=1.2` compares
it with run 025's hashes. `make handoff RELEASE=1.1.1` writes
release 1.1.1 into `build/handoff_1.1.1` and `make handoff RELEASE=1.0`
release 1.0 into `build/handoff`; `make check-handoff-hashes` compares their
view files with run 021's. `make check-handoff-timing` compares the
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
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, views, the mirror ECO; release 1.2's scripts and settings in `flow/r12/`, and the 1.2.1 ECO's in `flow/r121/` and `flow/r121.mk` |
| `tools/` | tool command lines, the synthesis script, tool versions |
| `views/` | the PLL's abstract and timing views and their generator |
| `signoff/` | sign-off configurations, locked limits and open items |
| `eco/` | the RTL, testbench and model patches of the mirror (`eco/mirror/`) and of the 1.2.1 interlock (`eco/interlock/`, with its hand patch, spare groups and start hashes), their bench runs and the mirrored reference case |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, budgets, design review, release notes |
| `runs/` | the run table, recorded sign-off figures and records of deciding runs |
