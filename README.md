# Allium-ED

Allium-ED is the phase-only error-diffusion encoder of a holographic near-eye
display processor. It takes 3840 x 2160 complex hologram fields on a 256-bit
AXI4-Stream per eye, diffuses each sample's quantization error to its
neighbours (7/16, 3/16, 5/16, 1/16) and writes 4-bit codes for two 16-level
phase modulators on a 128-bit AXI4-Stream per eye. Four hardened partitions
of four lanes each retire 16 pixels per cycle at 1.125 GHz from the block's
own PLL, in ASAP7.

![placed top level](doc/img/allium_ed_placed.png)

## Status

The design is not signed off. Both levels are synthesized and placed at full
size; clock trees, routing, GDS and the whole sign-off runs are open. The
figures below come from commit `22a8e9b` and the runs named beside them.

| Item | State |
|---|---|
| Specification, interface, reference model | written; model tests pass |
| RTL, both levels | complete at full size (`LANES` = 4) |
| Testbench (12 runs) | passes in Verilator and in four-state simulation; sign-off bench, coverage and mutant checks pass |
| Partition `ed_part` | placed (run 001), early sign-off passes in both modes |
| Top `allium_ed` | placed with an interim partition abstract (run 002), early sign-off passes |
| Clock trees, routing, GDS, hand-off views | open |
| Whole sign-off run, either level | open |

## Targets and results

Targets are the specification's. Placement figures use ideal clocks and
estimated wires, and every SRAM path rests on the typical-only SRAM views, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 0.8888 ns | partition +14.5 ps, top +62.4 ps (placed) | 001, 002 |
| Hold at FF | 0 ps slack | not yet measured (placed SS: +22.9 / +17.1 ps) | 001, 002 |
| Throughput | at least 11.9 Gpx/s | 17.3 Gpx/s (15.42 pixels per cycle) | 003 |
| Partition cells | about 26,000 | 20,650 | 001 |
| Top cells | about 13,000 | 23,245 | 002 |
| SLVT share | at most 32% | 7.3% (partition, placed) | 001 |
| Partition utilization | 52% | 47.8% placed; final open | 001 |
| Channel between partitions | at most 12 um | 11.88 um | 002 |
| PLL halo clear | no cell or foreign wire | no cell (placed) | 002 |
| Clock insertion, PLL to any flop | at most 595 ps | open | |
| Clock skew | at most 100 ps | open | |
| Static IR drop | 3% per core rail, 2% PLL pins | open | |

## Building

The build needs the sign-off command `signoff` (1.6d), the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD and KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is the
build folder; `make BUILD=DIR ...` uses another.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of CI) |
| `make place-part`, `make place-top` | synthesis and layout of a level through placement |
| `tests/run_bench.sh` | every testbench run in Verilator |
| `python3 model/test_model.py` | the reference model's own tests |

`make ci` runs `scripts/ci.sh`: the model's tests, sign-off's lock, design,
bench, coverage and mutants checks at the top, both levels through placement with their
floorplan and halo checks, the equivalence proof of the placed partition, and
sign-off's early run on both levels. It ends with a line `ci: N passed, N failed`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | simulation models of the SRAM macros, the PLL and three kit cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | cases, unit testbenches and the bench runner |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `tools/` | tool command lines, the synthesis script, tool versions |
| `views/` | the PLL's abstract and timing views and their generator |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and records of deciding runs |
