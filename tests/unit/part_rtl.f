rtl/ed_pkg.sv
rtl/ed_clk_gate.sv
rtl/ed_sram_2p_64x64.sv
rtl/ed_sram_1p_256x128.sv
rtl/ed_quant.sv
rtl/ed_lane.sv
rtl/ed_in_buf.sv
rtl/ed_err_row.sv
rtl/ed_code_asm.sv
rtl/ed_part.sv
