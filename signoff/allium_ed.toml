# ------------------------------------------------------------------
# allium_ed.toml - sign-off configuration of the Allium-ED top
# ------------------------------------------------------------------
include = "signoff/allium_ed.limits.toml"
design  = "design.json"

# A run on another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/allium_ed/synth.v"
def   = "$build/allium_ed/final.def"
gds   = "$build/allium_ed/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/allium_ed_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/allium_ed_shift.sdc"]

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
# the bumps of the floorplan's 50 um arrays and the PLL's pair
sources.VDD = [
    ["M9",  10.0,  10.0], ["M9",  60.0,  10.0], ["M9", 110.0,  10.0], ["M9", 210.0,  10.0],
    ["M9", 260.0,  10.0], ["M9", 310.0,  10.0], ["M9",  10.0,  60.0], ["M9",  60.0,  60.0],
    ["M9", 110.0,  60.0], ["M9", 210.0,  60.0], ["M9", 260.0,  60.0], ["M9", 310.0,  60.0],
    ["M9",  10.0, 110.0], ["M9",  60.0, 110.0], ["M9", 110.0, 110.0], ["M9", 160.0, 110.0],
    ["M9", 210.0, 110.0], ["M9", 260.0, 110.0], ["M9", 310.0, 110.0], ["M9",  10.0, 160.0],
    ["M9",  60.0, 160.0], ["M9", 110.0, 160.0], ["M9", 160.0, 160.0], ["M9", 210.0, 160.0],
    ["M9", 260.0, 160.0], ["M9", 310.0, 160.0], ["M9",  10.0, 210.0], ["M9",  60.0, 210.0],
    ["M9", 110.0, 210.0], ["M9", 160.0, 210.0], ["M9", 210.0, 210.0], ["M9", 260.0, 210.0],
    ["M9", 310.0, 210.0], ["M9",  10.0, 260.0], ["M9",  60.0, 260.0], ["M9", 110.0, 260.0],
    ["M9", 160.0, 260.0], ["M9", 210.0, 260.0], ["M9", 260.0, 260.0], ["M9", 310.0, 260.0],
    ["M9",  10.0, 310.0], ["M9",  60.0, 310.0], ["M9", 110.0, 310.0], ["M9", 160.0, 310.0],
    ["M9", 210.0, 310.0], ["M9", 260.0, 310.0], ["M9", 310.0, 310.0],
]
sources.VSS = [
    ["M9",  35.0,  35.0], ["M9",  85.0,  35.0], ["M9", 235.0,  35.0], ["M9", 285.0,  35.0],
    ["M9",  35.0,  85.0], ["M9",  85.0,  85.0], ["M9", 135.0,  85.0], ["M9", 185.0,  85.0],
    ["M9", 235.0,  85.0], ["M9", 285.0,  85.0], ["M9",  35.0, 135.0], ["M9",  85.0, 135.0],
    ["M9", 135.0, 135.0], ["M9", 185.0, 135.0], ["M9", 235.0, 135.0], ["M9", 285.0, 135.0],
    ["M9",  35.0, 185.0], ["M9",  85.0, 185.0], ["M9", 135.0, 185.0], ["M9", 185.0, 185.0],
    ["M9", 235.0, 185.0], ["M9", 285.0, 185.0], ["M9",  35.0, 235.0], ["M9",  85.0, 235.0],
    ["M9", 135.0, 235.0], ["M9", 185.0, 235.0], ["M9", 235.0, 235.0], ["M9", 285.0, 235.0],
    ["M9",  35.0, 285.0], ["M9",  85.0, 285.0], ["M9", 135.0, 285.0], ["M9", 185.0, 285.0],
    ["M9", 235.0, 285.0], ["M9", 285.0, 285.0], ["M9",  35.0, 335.0], ["M9",  85.0, 335.0],
    ["M9", 135.0, 335.0], ["M9", 185.0, 335.0], ["M9", 235.0, 335.0], ["M9", 285.0, 335.0],
]
sources.VDD_PLL = [["M9", 157.4,  20.0]]
sources.VSS_PLL = [["M9", 177.4,  20.0]]
