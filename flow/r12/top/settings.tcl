# ----------------------------------------------------------------------------
# settings.tcl - release 1.2 settings of allium_ed
# ----------------------------------------------------------------------------
# Release 1.0's settings hold unless set again below.

source flow/top/settings.tcl

# ============================================================================
# Spare cells
# ============================================================================
set spare_pitch      {28.0 28.0}
set spare_group      {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
                      NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R
                      BUFx2_ASAP7_75t_R}
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_keepout    2.0

# ============================================================================
# Scan
# ============================================================================
set restitch_strip   10.0

# ============================================================================
# Repair
# ============================================================================
# Hold cells are freed for hold repair alone; the other repairs keep the
# kit's weakest cells out. Margins as in the partition's settings.
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin_func  6.5
set hold_margin_shift 6.5
# strap registers: hold in shift at TT, which repair does not load
set strap_registers   u_clk_rst.pll_strap*
set strap_hold_margin 20.0
# Repeaters on a long static net: a BUFx4 drives about 300 um of M5 within
# the 320 ps slew limit at the slow corner.
set repeater_step    150.0
