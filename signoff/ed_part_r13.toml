# ----------------------------------------------------------------------------
# ed_part_r13.toml - sign-off of the release 1.3 partition (1.25 GHz)
# ----------------------------------------------------------------------------
include = "signoff/ed_part_r13.limits.toml"
design  = "$build/src/ed_part.json"

# The release 1.3 build lies in r13/ of the build folder, which make's r13
# targets pass: signoff run ... -D build=FOLDER/r13. The design file is
# designs/ed_part.json moved into the patched copy there (make r13-src),
# with the clock at 0.800 ns and the 1.3 straps on every run.
[vars]
build = "build/r13"

[files]
synth = "$build/ed_part/synth/synth.v"
def   = "$build/ed_part/final.def"
gds   = "$build/ed_part/final.gds"

# ============================================================================
# Release 1.3 goals
# ============================================================================
# Against run 025 (release 1.2). The power goal takes 1.2's standard-cell
# power up by 1.25/1.125 with about 4% for SLVT and repair, an estimate.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0                        # at 0.800 ns

[[goal]]
figure = "hold_slack_ns"
min    = 0.002                      # +7.4 ps in run 025

[[goal]]
figure = "power_mw"
max    = 33.5                       # 30.76 in run 025

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/r13/ed_part_func.sdc"]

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
# The layout checks load every macro's abstract, so the PLL's views are
# named too, though the partition holds no PLL.
[[macro]]
name  = "ed_pll"
lef   = "views/ed_pll.lef"
lib   = { slow = "views/ed_pll_ss.lib", typical = "views/ed_pll_tt.lib", fast = "views/ed_pll_ff.lib" }
model = ["models/ed_pll_model.sv"]

# ============================================================================
# Power
# ============================================================================
# Sign-off appends +period_ns with this level's first clock (0.800 ns),
# which the top's testbench would take as the reference clock's period.
# Every run of the design file gives the reference period first, and the
# 1.3 straps, so that the PLL model runs the core clock at 0.800 ns; the
# workload is named by that run.
[power]
workload = "period_ns=20,test=workload,pll_cfg=8B2"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin, stitches the four chains and walks them again by clock leaf after the clock tree; the RTL ties scan_out low"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition holds no clock mux or reset bypass; the port completes the test interface that every level shares"

[[allow]]
what   = "unread_input"
names  = ["in_row[4]", "in_row[5]", "in_row[6]", "in_row[7]", "in_row[8]", "in_row[9]", "in_row[10]", "in_row[11]",
          "in_col[2]", "in_col[3]", "in_col[4]", "in_col[5]", "in_col[6]", "in_col[7]", "in_col[8]"]
reason = "the input buffer is addressed by row slot (row mod 16) and column mod 4 alone; the port carries the whole row and column, as the top sends them"

[[allow]]
what   = "unread_input"
names  = ["cfg_width[12]"]
reason = "only W - 1 (12 bits) and W / 32 - 1 (7 bits) are kept, and neither depends on bit 12 for any legal W (at most 4096)"
