# ----------------------------------------------------------------------------
# pdn.tcl - power grid of ed_part
# ----------------------------------------------------------------------------

source flow/part/settings.tcl
set input $::env(RESULTS)/2_scan.odb
source flow/common/open.tcl

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# M1 and M2 rails under the rows, M5 straps up and M6 straps across; the M6
# straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grids
# ============================================================================
# The SRAMs' supply pins are M4 bars across the macro; the core's M5 straps
# pass over them and take vias down to each bar.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $error_sram $input_sram] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db  $::env(RESULTS)/3_pdn.odb
write_def $::env(RESULTS)/3_pdn.def
