# ----------------------------------------------------------------------------
# settings.tcl - release 1.2 settings of ed_part
# ----------------------------------------------------------------------------
# Release 1.0's settings hold unless set again below.

source flow/part/settings.tcl

# ============================================================================
# Outline
# ============================================================================
set core_sites         2264

set core_width         [expr {$core_sites * $site_width}]
set die_width          [expr {$core_width + 2 * $core_margin}]

# ============================================================================
# Spare cells
# ============================================================================
# One group a grid point, inputs on a tie cell of its own
set spare_pitch        {21.6 21.6}
set spare_group        {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
                        NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R
                        BUFx2_ASAP7_75t_R}
set spare_tie          TIELOx1_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================
# Leaves of BUFx8 at most: 362 of them drew 0.09 mW less than 229 of BUFx12f.
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set max_skew           30

# ============================================================================
# Repair
# ============================================================================
# Hold margins in ps over the 8 ps uncertainty: the worst step measured
# from the repair's estimate to flat extracted timing, plus 2 ps. The
# SRAMs' views are typical only, so their inputs keep 10 ps.
set setup_margin       15
set hold_margin_func   6.5
set hold_margin_shift  6.5
set hold_margin_sram   10
set hold_cell          HB1xp67_ASAP7_75t_R
set route_setup_margin 10
