# ----------------------------------------------------------------------------
# ed_part.toml - sign-off configuration of the encoder partition
# ----------------------------------------------------------------------------
include = "signoff/ed_part.limits.toml"
design  = "designs/ed_part.json"

# A run on another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/ed_part/synth/synth.v"
def   = "$build/ed_part/final.def"
gds   = "$build/ed_part/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ed_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ed_part_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Every port is registered on both sides of the boundary, and each side
# gets half the period of the port's clock.
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ============================================================================
# Macros
# ============================================================================
# The power views are build-time copies without internal power or leakage,
# made by scripts/sram_power_view.py (make sram-views-part).
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
lib   = { slow = "$build/ed_part/lib/fakeram_256x128.lib", typical = "$build/ed_part/lib/fakeram_256x128.lib", fast = "$build/ed_part/lib/fakeram_256x128.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib   = { slow = "$build/ed_part/lib/fakeregfile_64x64.lib", typical = "$build/ed_part/lib/fakeregfile_64x64.lib", fast = "$build/ed_part/lib/fakeregfile_64x64.lib" }

# The top's testbench runs the partition in place, with the PLL's model.
[[macro]]
name  = "ed_pll"
model = ["models/ed_pll_model.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the four chains; the RTL ties scan_out low"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition holds no clock mux or reset bypass; the port completes the test interface that every level shares"
