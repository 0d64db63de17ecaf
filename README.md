# Allium-ED

Allium-ED is the phase-only error-diffusion encoder of a holographic near-eye
display processor, in ASAP7. It takes complex hologram fields of up to 4096
pixels by 4080 rows (3840 x 2160 in the display) on a 256-bit AXI4-Stream per
eye, diffuses each sample's quantization error to its neighbours (7/16, 3/16,
5/16, 1/16) and writes 4-bit codes for two 16-level phase modulators on a
128-bit AXI4-Stream per eye. Four hardened partitions of four lanes each, with
32 SRAMs among them, retire 16 pixels per cycle at 1.125 GHz (1.25 GHz from
release 1.3) from the block's own PLL. Each eye's codes can be mirrored horizontally (from release 1.1), and
two sub-fields with one tag never interleave on an eye's egress stream (from
release 1.2.1). The [Allium-ED Specification](doc/specification.rst) describes
the design, the [Allium-ED Interface](doc/interface.rst) its ports and
protocols, and the [Integration Notes](doc/integration.rst) its use in a chip.

<img src="doc/img/allium_ed_r13_routed.png" width="320" alt="routed top level of release 1.3: four partitions either side of the spine, PLL and halo at the south end, the clock trunk on M6 and M7">

*Routed top of release 1.3 from run 032, on release 1.2's outline and pins.*

## Releases

Each release is given below with its verdicts at sign-off, which `make signoff` repeated in run 035 (commit `1b0e59d`; the 1.2 and 1.2.1 tops at `e8a00b1`). The
[Allium-ED Release Notes](doc/release_notes.rst) hold the details, and also
release 1.1 (run 018, commit `17770b2`), which 1.1.1 replaces.

| Release | Description | Verdict at sign-off | Run, commit |
|---|---|---|---|
| 1.0 | the first release, RTL frozen at `7f253a3`; `rst_ref_n` in the core reset clear by an ECO of one gate on the final top | `ed_part` SIGNOFF PASS, 28 checks (run 033); `allium_ed_reset` SIGNOFF PASS, 30 checks, with `--record`, and PASS at the release bars, 31 checks | run 033, `606b3e4`; run 034, `1ad3223` |
| 1.1.1 | horizontal mirror, an ECO on the mended 1.0 top | `allium_ed_mirror` SIGNOFF PASS, 30 checks, with `--record`, and PASS at the release bars, 31 checks | run 034, `1ad3223` |
| 1.2 | 1.1.1's function on new base layers and a new outline, with spare cells; `rst_ref_n` in the core reset clear by a metal-only ECO on one spare of the final top | `ed_part_r12` SIGNOFF OPEN on its power goal (run 033); `allium_ed_r12_reset` SIGNOFF OPEN, 27 checks, with `--record`, on 1.2's power, the partition's verdict and the frozen M1 item alone (pending); not run at the release bars, where these items fail | run 033, `606b3e4`; run 034, `1ad3223` |
| 1.2.1 | tag interlock, a metal-only ECO on 31 spares of the mended 1.2 top; a drop-in replacement for 1.2 | `allium_ed_r121` SIGNOFF OPEN, 28 checks, with `--record`, on the frozen M1 item and levels alone (pending); not run at the release bars, where these items fail | run 034, `1ad3223` |
| 1.3 | 1.25 GHz speed grade of 1.2.1 on 1.2's outline, core clock 0.800 ns, straps 12'h8B2, with `rst_ref_n` in the core reset clear | `ed_part_r13` and `allium_ed_r13` SIGNOFF PASS, 29 checks each (the top with `--record`), and PASS at the release bars, 29 and 30 checks, in `make signoff` | run 032, `606b3e4`; run 033, `606b3e4` |

## Targets and results

The figures of release 1.3 come from run 032, sign-off with `--record` of
the top laid out from commit `035a330` (the partition unchanged since run
030) and the project's checks on them, beside those of releases 1.2.1 and
1.2 (run 024 on commit `f4337ca`, repeated by runs 025 and 028, and runs 027
and 028 for 1.2.1), whose sign-off figures the tops with the `rst_ref_n`
ECO repeat in run 034 (release notes, section 7). Flat timing is of both levels together, setup at SS and
hold at SS, TT and FF, in the functional and the shift mode. SRAM paths are
timed on typical-only views with a 10% derate, and power and IR rest on the
macros' stated power, so those figures are estimates.

| Target | Release 1.3 target | Release 1.3, run 032 | Releases 1.2.1 and 1.2 |
|---|---|---|---|
| `clk_core` period | 0.800 ns (locked) | 0.800 ns | 0.8888 ns |
| Setup WNS, SS 0.63 V 100 C, 5% OCV | at least 0 | +7.9 ps flat; sign-off +27.8 ps partition, +19.8 ps top | 1.2.1: +37.9 ps; 1.2: +39.7 ps flat |
| Hold WNS, SS, TT and FF, both modes | at least +2 ps | flat +7.4 ps (FF, both modes), at SS +21.5 ps (func) and +10.9 ps (shift); sign-off +8.1 ps partition, +7.4 ps top | +7.4 ps top, +8.3 ps partition (FF and TT; SS not run flat) |
| Throughput, `bench_pixels_per_cycle` x clock | at least 17.92 Gpx/s (locked) | 19.275 Gpx/s (15.42 pixels per cycle) | 17.35 Gpx/s |
| `bench_cycles` | at most 4,250 | 4,250 | 4,250 |
| SLVT cells, each level | at most 32% | 11.7% partition, 7.5% top | 8.4%, 1.9% |
| Die, placed standard cells, taps, fill and spares aside | at most 135,000 | 134,513 | 128,769 |
| `ed_part` power, workload (estimate) | at most 33.5 mW | 32.05 mW | 30.76 mW |
| Top power, workload (estimate) | at most 162 mW | 155.12 mW | 147.91 mW (1.2.1) |
| Die area, partition and top | at most 21,839 and 119,106 um2 (locked) | 21,838 and 119,105 um2 | the same |
| Partition utilization | 52 +/- 1% | 52.4% | 52.0% |
| Clock insertion (PLL output to any flop) and skew | at most 595 ps and 100 ps | 387.9 ps and 41.2 ps flat | 376.0 ps and 29.5 ps |
| Stream port registers from the mean arrival | within 30 ps | 24.6 ps | 21.3 ps |
| Static IR drop, partition and top | 1.0% and 2.0% | VDD 0.49%, VSS 0.60%; VDD 1.73%, VSS 1.11% | VDD 0.43%, 1.66% |
| Static IR drop, summed per core rail | at most 3% | VDD 2.21%, VSS 1.71% | VDD 2.09% |
| Spare cells | 32 groups a level | 32 groups a level | 32 groups a level |
| Top abstract | 1.2's size and pins | equal to 1.2's (1,033 pins in order, run 033) | - |
| Hand-off timing views against flat timing, SS, TT and FF | within +/-20 ps | -7.0 to +15.3 ps (run 033) | 1.2: -8.0 to +15.3 ps |
| DRC, LVS, routing | clean | clean at both levels | clean |

## Open items

Eight rows stand in `signoff/pending`, all of releases 1.2 and 1.2.1, and
1.0, 1.1.1 and 1.3 have none.

- Run 035, one `make signoff` of commit `1b0e59d` on the build of runs 033 and 034 (no layout stage ran), repeated every verdict and figure of runs 033 and 034 and the hand-off hashes of run 034, and caught every planted fault, but is not clean: the 1.2 and 1.2.1 tops were first judged beside their partition, read its emptied report and failed the record check, and were judged again after commit `e8a00b1` moved the partition sign-offs ahead of the tops (`runs/035_make_signoff.rst`). No `make signoff` from an empty build folder has run with the ECO stages in it, and the order of `e8a00b1` has run only for 1.2 and 1.2.1.
- Release 1.2's power: partition 30.76 mW against 29.5 mW and die 147.9 mW against 142.5 mW after three attempts, and the levels check of both 1.2 tops on the partition (release notes, section 3.4).
- Sign-off's frozen check files each new VIA12 under M1 (3 for the 1.2 ECO, 56 for 1.2.1), where a spare's M1 pin is joined; both rows say 'tool:', and the merged M1 masks are equal (`make r12-check-reset-masks`, `make r12-check-masks-r121`; release notes, section 7.3).
- The second mutant draw (`--seed 2`) catches 25 of 30 mutants, under the 85% bar (sections 2.4, 3.4 and 4.4).
- Thin margins: 1.3's flat setup of +7.9 ps at an ingress port register through three hold buffers, hold of +1.6 ps (1.0) and +1.9 ps (1.1.1) at the strap registers in shift at TT, 1.2.1's setup of +37.9 ps through three x1 spare levels, and the port registers' spread of 24.6 ps (1.3) against 30 ps (sections 1.4, 2.4, 3.4 and 7.2).
- The bench: sign-off's bench takes twelve runs, and the partition and credit checkers run outside it (sections 2.4, 4.4 and 6.3). The bench of 1.0 to 1.2.1 expects the ports to close when `rst_ref_n` falls, so it can't be run on their frozen sources (section 7.3).
- The PLL is a behavioural model and abstract, and its layout must replace the placeholder cell (Integration Notes, section 10).
- Eight quantizer registers are proved only through what they drive (section 6.1), and release 1.2 has spare gates but no spare flops (section 3.4).

Two things that the mended releases no longer use stay in the tree and run
at commit `6cfa6f5`: `scripts/eco_design_json.py`, which wrote the mirror's
design file, and the sign-off of the 1.0 and 1.2 tops without the
`rst_ref_n` change in `make signoff` (`make signoff-top`, `project-checks`
and their `r12-` forms, which still run).

## Building and testing

The project needs the sign-off command `signoff` (version 1.6d), which judges
every level, the synthesis, layout, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`; `tools/check_installed.sh` checks that they are installed.
`build/` is the build folder, in this checkout a link to a cache folder outside
the repository, and `make BUILD=DIR ...` uses another. Stages rerun when the
content of their inputs changes. Layout results repeat exactly at a fixed
`THREADS`, and the figures above were made with `THREADS=6`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command of CI (44 minutes at `THREADS=3` beside four top sign-offs, run 034); it runs `scripts/ci.sh`, which ends with a line `ci: N passed, N failed` |
| `make signoff` | every level of releases 1.0, 1.1.1, 1.2, 1.2.1 and 1.3 from RTL to GDS, the `rst_ref_n` ECOs on the 1.0 and 1.2 tops and the mirror and interlock ECOs on those, sign-off and the project's checks on each, the hand-off views with their hashes against run 034, the faults, and 1.3 at the release bars; the partitions and shared layouts first, then one make a release, logs in `build/logs/signoff/` |
| `make handoff` | the views of release 1.3 for chip integration in `build/r13/handoff_1.3`, with a manifest; `RELEASE=1.2.1`, `1.2`, `1.1.1` or `1.0` writes an earlier one |
| `make check-handoff-timing`, `check-handoff-lef`, `check-handoff-hashes`, `check-handoff-kept` | the top's views against flat timing, 1.3's abstract against 1.2's size and pins, the views against their run's hashes, 1.2.1's 18 kept files against 1.2's |
| `make r12-TARGET`, `make r13-TARGET` | any target of either level in the build of release 1.2 (`build/r12/`) or 1.3 (`build/r13/`), for example `make r12-place-part`, `make r13-signoff-top` |
| `make r12-r121-equiv-patch`, `r12-r121-eco`, `r12-signoff-r121`, `r12-r121-checks`, `r12-check-masks-r121`, `r12-r121-slack`, `r12-r121-faults` | the 1.2.1 hand patch proved, its ECO on the mended 1.2 top, its sign-off and checks, the masks that differ from that top, the slack through the patched pins, each 1.2.1 check on its planted fault |
| `make r13-src`, `r13-r13-checks`, `r13-r13-faults`, `r13-check-bench-r13`, `timing-classes` | 1.3's patched sources, its project and bench checks, each on its planted fault, flat setup timing by class |
| `make place-part`, `place-top`, `views-part`, `gds-part`, `gds-top` | a level through placement, the partition's views, the GDS |
| `make check-top-floorplan`, `check-top-floorplan-faults` | the placed top against its release's settings (partition and PLL places and orientations, pin edges and order, routing layers, the partition chains on their ports and the top's chains), and that check on seven planted faults; `r13-` runs them on 1.3 |
| `make reset-src`, `reset-synth`, `reset-eco`, `reset-gds`, `signoff-reset`, `reset-checks`, `reset-faults` | the `rst_ref_n` core clear of release 1.0: its patched sources and their synthesis, its ECO on the final 1.0 top, its sign-off, checks and planted faults; `r12-` runs each on the final 1.2 top, metal-only, where `r12-reset-equiv-patch` proves its hand patch first |
| `make mirror-eco-src`, `eco-mirror`, `signoff-mirror`, `mirror-checks` | release 1.1.1's patched sources, its mirror ECO on the mended 1.0 top, its sign-off and checks (`mirror-src` writes the mirror's sources alone, those of release 1.2) |
| `make eco-path-slack`, `check-mirror-cases`, `power-classes`, `hold-gap` | diagnostics: egress slack on 1.0, the mirrored reference case, power by cell class, the repair's hold gap |
| `make project-checks`, `check-faults`, `check-checkers`, `formal-mutants` | the project's own checks, each on its planted fault, the partition checkers on planted RTL faults, the proofs of surviving mutants that change no output (outside CI) |
| `make docs` | the generated tables and pictures of the documents, from a finished build |
| `tests/run_bench.sh`, `python3 model/test_model.py` | every testbench run in Verilator and in four-state simulation (`DESIGN_FILE` names a patched copy's design file); the reference model's own tests |

CI (`.ci/run`) installs make, Python 3, git and coreutils if they are missing,
checks the installed tools and runs `make ci`. The RTL is in `rtl/`, the
testbench in `tb/`, the reference model in `model/`, the tests in `tests/`,
the constraints in `constraints/`, each release's flow in `flow/` (`flow/r12/`,
`flow/r121/`, `flow/r13/`), the mirror and interlock patches in `eco/`,
sign-off's configurations and open items in `signoff/`, the project's checks
in `scripts/`, the PLL's views in `views/`, the models of the SRAMs, the PLL
and three kit cells in `models/`, the documents in `doc/` (among them the
[partition budgets](doc/budgets.rst)) and the run records in `runs/`.
