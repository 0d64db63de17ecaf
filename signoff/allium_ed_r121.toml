# ------------------------------------------------------------------
# allium_ed_r121.toml - sign-off of the release 1.2.1 tag interlock ECO
# ------------------------------------------------------------------
include = "signoff/allium_ed.limits.toml"
design  = "$build/allium_ed_r121/src/design.json"

# The ECO lies in the release 1.2 build, in r12/ of the build folder, which
# make's r12 targets pass: signoff run ... -D build=FOLDER/r12
[vars]
build = "build/r12"

[files]
synth = "$build/allium_ed_r121/synth/synth.v"
def   = "$build/allium_ed_r121/final.def"
gds   = "$build/allium_ed_r121/final.gds"

# ------------------------------------------------------------------
# Frozen 1.2 layout
# ------------------------------------------------------------------
# A metal-only change on the final 1.2 top with rst_ref_n in its core reset
# clear: spare cells are reconnected from their tie nets and only the
# changed nets are routed, on M2 to M5.
[frozen]
start  = "$build/allium_ed_reset/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "M6", "V6", "M7"]

# ------------------------------------------------------------------
# Release 1.2.1 goals
# ------------------------------------------------------------------
# Against run 025 (release 1.2)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

[[goal]]
figure = "setup_slack_ns"
min    = 0.025                      # +39.7 ps flat in run 025

[[goal]]
figure = "hold_slack_ns"
min    = 0.002                      # +7.4 ps in run 025

[[goal]]
figure = "power_mw"
max    = 148.0                      # 147.9 in run 025

[[goal]]
figure = "bench_pixels_per_cycle"
min    = 15.42                      # 15.42 in run 025

# ------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------
# Sign-off's bench takes twelve runs at most. The runs that the mirror,
# interlock and rst_ref_n run lists move out of the design file run here,
# on the same testbench.
[[extra_bench]]
top      = "allium_ed_tb"
files    = ["$build/allium_ed_r121/src/tb/ed_tb_pkg.sv", "$build/allium_ed_r121/src/tb/allium_ed_tb.sv"]
plusargs = ["+test=full_width", "+test=three_groups", "+test=saturate",
            "+test=config_in_flight", "+test=backpressure", "+test=single_subfield",
            "+test=reset_ref", "+test=mirror_sustained", "+test=mirror_config_bits",
            "+test=reset_ref_ports", "+test=reset_ref_test_mode"]

# Input credits of the row slots under long egress stalls, 32 stalls per
# partition with the start stepped by 4 cycles
[[extra_bench]]
top      = "ed_credit_tb"
files    = ["$build/allium_ed_r121/src/tb/ed_tb_pkg.sv", "tests/credit/ed_credit_tb.sv"]
plusargs = ["+steps=32 +step=4"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ref_reset/allium_ed_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ref_reset/allium_ed_shift.sdc"]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
[[timing.port]]
name     = ["pll_cfg*"]
modes    = ["func"]
input_ns = [0.0, 4.0]               # straps, a fifth of the reference period

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.400]            # handshakes as their streams
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "ed_pll"
lef   = "views/ed_pll.lef"
lib   = { SS = "views/ed_pll_ss.lib", TT = "views/ed_pll_tt.lib", FF = "views/ed_pll_ff.lib" }
model = ["models/ed_pll_model.sv"]

[[macro]]
name  = "ed_part"
lef   = "$build/ed_part/views/ed_part.lef"
gds   = "$build/ed_part/final.gds"
lib   = { SS = "$build/ed_part/views/ed_part_ss.lib", TT = "$build/ed_part/views/ed_part_tt.lib", FF = "$build/ed_part/views/ed_part_ff.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Scan and crossings
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after the first global placement and walked again by clock leaf after the clock tree"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ref_n"]
modes  = ["func"]
reason = "outside reset pins, asserted at once and released through ed_sync"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_part_ne.scan_in", "u_part_nw.scan_in", "u_part_se.scan_in", "u_part_sw.scan_in"]
reason = "the partitions' chain inputs carry data only in shift, while scan_en holds every scan flop on its functional input in the functional mode"

[[crossing]]
scheme = "reset"
from   = ["u_pll.LOCK"]
modes  = ["func"]
reason = "the PLL lock output clears the core reset synchronizer"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axis_l_tlast", "s_axis_r_tlast"]
reason = "tlast of an ingress stream is informational, and the block ignores it"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
[power]
# one feed point at the centre of each bump of the power-grid stage
# sources: generated by scripts/bump_sources.py from the power-grid stage's bumps.txt
sources.VDD = [
    ["M9",   41.590,   16.240], ["M9",   91.590,   16.240], ["M9",  241.590,   16.240], ["M9",  291.590,   16.240],
    ["M9",   41.590,   66.240], ["M9",   91.590,   66.240], ["M9",  141.590,   66.240], ["M9",  191.590,   66.240],
    ["M9",  241.590,   66.240], ["M9",  291.590,   66.240], ["M9",   41.590,  116.240], ["M9",   91.590,  116.240],
    ["M9",  141.590,  116.240], ["M9",  191.590,  116.240], ["M9",  241.590,  116.240], ["M9",  291.590,  116.240],
    ["M9",   41.590,  166.240], ["M9",   91.590,  166.240], ["M9",  141.590,  166.240], ["M9",  191.590,  166.240],
    ["M9",  241.590,  166.240], ["M9",  291.590,  166.240], ["M9",   41.590,  216.240], ["M9",   91.590,  216.240],
    ["M9",  141.590,  216.240], ["M9",  191.590,  216.240], ["M9",  241.590,  216.240], ["M9",  291.590,  216.240],
    ["M9",   41.590,  266.240], ["M9",   91.590,  266.240], ["M9",  141.590,  266.240], ["M9",  191.590,  266.240],
    ["M9",  241.590,  266.240], ["M9",  291.590,  266.240], ["M9",   41.590,  316.240], ["M9",   91.590,  316.240],
    ["M9",  141.590,  316.240], ["M9",  191.590,  316.240], ["M9",  241.590,  316.240], ["M9",  291.590,  316.240],
]
sources.VSS = [
    ["M9",   16.590,   41.240], ["M9",   66.590,   41.240], ["M9",  116.590,   41.240], ["M9",  216.590,   41.240],
    ["M9",  266.590,   41.240], ["M9",  316.590,   41.240], ["M9",   16.590,   91.240], ["M9",   66.590,   91.240],
    ["M9",  116.590,   91.240], ["M9",  166.590,   91.240], ["M9",  216.590,   91.240], ["M9",  266.590,   91.240],
    ["M9",  316.590,   91.240], ["M9",   16.590,  141.240], ["M9",   66.590,  141.240], ["M9",  116.590,  141.240],
    ["M9",  166.590,  141.240], ["M9",  216.590,  141.240], ["M9",  266.590,  141.240], ["M9",  316.590,  141.240],
    ["M9",   16.590,  191.240], ["M9",   66.590,  191.240], ["M9",  116.590,  191.240], ["M9",  166.590,  191.240],
    ["M9",  216.590,  191.240], ["M9",  266.590,  191.240], ["M9",  316.590,  191.240], ["M9",   16.590,  241.240],
    ["M9",   66.590,  241.240], ["M9",  116.590,  241.240], ["M9",  166.590,  241.240], ["M9",  216.590,  241.240],
    ["M9",  266.590,  241.240], ["M9",  316.590,  241.240], ["M9",   16.590,  291.240], ["M9",   66.590,  291.240],
    ["M9",  116.590,  291.240], ["M9",  166.590,  291.240], ["M9",  216.590,  291.240], ["M9",  266.590,  291.240],
    ["M9",  316.590,  291.240], ["M9",   16.590,  341.240], ["M9",   66.590,  341.240], ["M9",  116.590,  341.240],
    ["M9",  166.590,  341.240], ["M9",  216.590,  341.240], ["M9",  266.590,  341.240], ["M9",  316.590,  341.240],
]
sources.VDD_PLL = [
    ["M9",  156.600,   20.000],
]
sources.VSS_PLL = [
    ["M9",  176.600,   20.000],
]
# end of generated sources
