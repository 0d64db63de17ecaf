# ------------------------------------------------------------------
# allium_ed_mirror.toml - sign-off of the release 1.1.1 mirror ECO
# ------------------------------------------------------------------
include = "signoff/allium_ed.limits.toml"
design  = "$build/allium_ed_mirror/src_reset/design.json"

# A run on another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/allium_ed_mirror/synth/synth.v"
def   = "$build/allium_ed_mirror/final.def"
gds   = "$build/allium_ed_mirror/final.gds"

# ------------------------------------------------------------------
# Frozen 1.0 layout
# ------------------------------------------------------------------
# The start is the routed 1.0 top with rst_ref_n in its core reset clear,
# before fill, the database that the ECO script reads. The ECO adds cells in
# free sites and reroutes the nets that it touches; every start cell keeps
# its place and size.
[frozen]
start  = "$build/allium_ed_reset/eco_route.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_eye[*].u_cfg.mirror_q*", "g_eye[*].u_cfg.snap_mirror*"]
reason = "the six mirror registers are new sinks of existing clock leaves"

# The ECO's own bounds: the estimate of the specification (section 15.5)
# with a quarter for repair and for neighbours that the router rewires, and
# no start cell moved, resized or removed.
[[goal]]
figure = "cells_added"
max    = 838                        # 670 estimated

[[goal]]
figure = "nets_rerouted"
max    = 1625                       # 1,300 estimated

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------
# Sign-off's bench takes twelve runs at most. The design file of the copy
# holds the six mirror runs and six of the 1.0 runs; the other six 1.0
# runs and the two rst_ref_n runs, listed as 'extra' in eco/mirror/tests.txt
# and eco/ref_reset/tests.txt, run here, on the same testbench. The
# project's bench runner runs all twenty.
[[extra_bench]]
top      = "allium_ed_tb"
files    = ["$build/allium_ed_mirror/src_reset/tb/ed_tb_pkg.sv", "$build/allium_ed_mirror/src_reset/tb/allium_ed_tb.sv"]
plusargs = ["+test=full_width", "+test=three_groups", "+test=saturate",
            "+test=config_in_flight", "+test=backpressure", "+test=single_subfield",
            "+test=reset_ref_ports", "+test=reset_ref_test_mode"]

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
reason = "the chains are stitched by placement after the first global placement"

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
    ["M9",   42.346,   16.240], ["M9",   92.346,   16.240], ["M9",  242.346,   16.240], ["M9",  292.346,   16.240],
    ["M9",   42.346,   66.240], ["M9",   92.346,   66.240], ["M9",  142.346,   66.240], ["M9",  192.346,   66.240],
    ["M9",  242.346,   66.240], ["M9",  292.346,   66.240], ["M9",   42.346,  116.240], ["M9",   92.346,  116.240],
    ["M9",  142.346,  116.240], ["M9",  192.346,  116.240], ["M9",  242.346,  116.240], ["M9",  292.346,  116.240],
    ["M9",   42.346,  166.240], ["M9",   92.346,  166.240], ["M9",  142.346,  166.240], ["M9",  192.346,  166.240],
    ["M9",  242.346,  166.240], ["M9",  292.346,  166.240], ["M9",   42.346,  216.240], ["M9",   92.346,  216.240],
    ["M9",  142.346,  216.240], ["M9",  192.346,  216.240], ["M9",  242.346,  216.240], ["M9",  292.346,  216.240],
    ["M9",   42.346,  266.240], ["M9",   92.346,  266.240], ["M9",  142.346,  266.240], ["M9",  192.346,  266.240],
    ["M9",  242.346,  266.240], ["M9",  292.346,  266.240], ["M9",   42.346,  316.240], ["M9",   92.346,  316.240],
    ["M9",  142.346,  316.240], ["M9",  192.346,  316.240], ["M9",  242.346,  316.240], ["M9",  292.346,  316.240],
]
sources.VSS = [
    ["M9",   17.346,   41.240], ["M9",   67.346,   41.240], ["M9",  117.346,   41.240], ["M9",  217.346,   41.240],
    ["M9",  267.346,   41.240], ["M9",  317.346,   41.240], ["M9",   17.346,   91.240], ["M9",   67.346,   91.240],
    ["M9",  117.346,   91.240], ["M9",  167.346,   91.240], ["M9",  217.346,   91.240], ["M9",  267.346,   91.240],
    ["M9",  317.346,   91.240], ["M9",   17.346,  141.240], ["M9",   67.346,  141.240], ["M9",  117.346,  141.240],
    ["M9",  167.346,  141.240], ["M9",  217.346,  141.240], ["M9",  267.346,  141.240], ["M9",  317.346,  141.240],
    ["M9",   17.346,  191.240], ["M9",   67.346,  191.240], ["M9",  117.346,  191.240], ["M9",  167.346,  191.240],
    ["M9",  217.346,  191.240], ["M9",  267.346,  191.240], ["M9",  317.346,  191.240], ["M9",   17.346,  241.240],
    ["M9",   67.346,  241.240], ["M9",  117.346,  241.240], ["M9",  167.346,  241.240], ["M9",  217.346,  241.240],
    ["M9",  267.346,  241.240], ["M9",  317.346,  241.240], ["M9",   17.346,  291.240], ["M9",   67.346,  291.240],
    ["M9",  117.346,  291.240], ["M9",  167.346,  291.240], ["M9",  217.346,  291.240], ["M9",  267.346,  291.240],
    ["M9",  317.346,  291.240], ["M9",   17.346,  341.240], ["M9",   67.346,  341.240], ["M9",  117.346,  341.240],
    ["M9",  167.346,  341.240], ["M9",  217.346,  341.240], ["M9",  267.346,  341.240], ["M9",  317.346,  341.240],
]
sources.VDD_PLL = [
    ["M9",  157.400,   20.000],
]
sources.VSS_PLL = [
    ["M9",  177.400,   20.000],
]
# end of generated sources
