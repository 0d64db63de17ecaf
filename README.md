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

## Status

The design is **not signed off**. The figures below come from one
`make signoff` run from a clean checkout of commit `70929fe` (run 014), in
which the partition `ed_part` gave SIGNOFF PASS and the top `allium_ed`
failed on its VSS drop and on its unrecorded figures. Every open item stands
in `signoff/pending`. Commit `8df868b` later moved the reference clock
mux beside the core mux and removed the top row at the die edge; a sign-off
run of that layout on its own build (run 013) passed every layout, timing
and deck check, but it has not yet been through a clean `make signoff`.

RTL freeze is at commit `7f253a3`. Later RTL changes need a reason from a
report, a review or a failing test.

| Item | State |
|---|---|
| Specification, interface, reference model | written; the model's own tests pass |
| RTL, both levels, `LANES` = 4 | frozen |
| Testbench, 12 runs | passes in Verilator (sign-off) and in four-state simulation |
| Partition `ed_part` | SIGNOFF PASS, every check (run 014) |
| Top `allium_ed` | SIGNOFF FAIL: 27 checks pass; `ir` (VSS 2.86% against 2.0%) and `record` open (run 014) |
| Project's own checks | all pass but the summed IR drop (VSS 3.53% against 3%) (run 014) |

## Targets and results

The targets are the specification's. Timing of every path that touches an
SRAM rests on the SRAMs' typical-only views (with the 10% derate), so those
figures are estimates. All figures are from run 014.

| Target | Limit | Measured |
|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, flat | 0.8888 ns, WNS at least 0 | +24.2 ps flat (partition +48.7 ps, top +23.6 ps) |
| Hold at FF, flat | at least 0 | +9.1 ps func, +10.2 ps shift |
| Scan shift, 100 MHz | setup and hold met | +679.5 ps setup, +10.2 ps hold |
| Uncertainty | 25 ps setup, 8 ps hold | applied in every mode |
| Throughput | at least 11.9 Gpx/s | 17.35 Gpx/s (15.42 pixels per cycle) |
| Clock insertion, PLL output to any flop | at most 595 ps | 370.9 ps flat, slow corner, late derate |
| Clock skew | at most 100 ps | 29.7 ps flat |
| Stream port registers from the mean arrival | 30 ps (sign-off's rule) | 28.6 ps |
| SLVT share | at most 32% | 8.6% partition, 4.4% top |
| Partition utilization | 52% | 51.95% |
| Channel between partitions | at most 12 um | 11.88 um |
| Layers | partitions M1-M6, top M1-M7 | met (sign-off routing) |
| PLL halo clear of cells and foreign wires | clear | clear (`scripts/check_halo.py`) |
| Static IR drop, partition | 1.0% | 0.67% |
| Static IR drop, top | 2.0% | VDD 1.42%, **VSS 2.86%** |
| Static IR drop, summed per core rail | 3% | VDD 1.96%, **VSS 3.53%** |
| Static IR drop, PLL supply pins | 2% | 1.24% (VDD_PLL), 0.07% (VSS_PLL) |
| DRC, LVS, routing | clean | clean at both levels |
| Partition cells | about 26,000 (limit 52,000) | 20,650 synthesized |
| Top cells | about 13,000 (limit 26,000) | 23,272 synthesized |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 86.7% and 100% |

## Open items

| Item | Figure | What limits it |
|---|---|---|
| Top static IR drop on VSS | 2.86% against 2.0%, 3.53% summed against 3% | the partitions' 4 x 30.8 mW through the top's VSS grid, which has 40 bumps to VDD's 47; not analysed further yet |
| Top recorded figures | none | `signoff run --record` is kept for the first top run that passes |
| Clean `make signoff` of the current flow | run 014 predates the reference-mux and top-row change | next run |
| Top cell count | 23,272 against the plan's 13,000 | registers the interface needs: ingress skid entries, boundary registers, the south spine stage and four-entry egress buffers |
| Four surviving mutants | 26 of 30 caught, at the bar | each shown to change no output (`tb/README.rst`, section 5) |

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
| `make ci` | the landing checks, the test command of CI (about 12 minutes) |
| `make signoff` | both levels from RTL to GDS, sign-off on each, then the project's own checks (about 1.5 hours) |
| `make place-part`, `make place-top` | synthesis and layout of a level through placement |
| `make views-part`, `make gds-part`, `make gds-top` | hand-off views and GDS |
| `make project-checks`, `make check-faults` | the project's own checks, and each check on its planted fault |
| `tests/run_bench.sh` | every testbench run in Verilator and in four-state simulation |
| `python3 model/test_model.py` | the reference model's own tests |

`make ci` runs `scripts/ci.sh`: the model's tests; sign-off's lock, design,
bench, coverage and mutant checks at the top; both levels through placement
with the floorplan, scan and halo checks; the equivalence proof of the placed
partition against the RTL; and sign-off's early run on both levels. It ends
with a line `ci: N passed, N failed`.

## Hand-off views

`make views-part` writes the partition's LEF and one Liberty view a corner
(`build/ed_part/views/`), `make gds-part` and `make gds-top` the GDS, and each
level's final netlist, SPEF and SDC come from the flow and sign-off folders
(`build/ed_part/final.*`, `build/signoff/NAME/`). The PLL's abstract and
timing views are committed in `views/` with their generator. Integration
notes are in `doc/integration.rst`.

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, recorded sign-off figures and records of deciding runs |
