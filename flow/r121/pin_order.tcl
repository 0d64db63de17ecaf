# ----------------------------------------------------------------------------
# pin_order.tcl - block terminals of the 1.2 top in database order
# ----------------------------------------------------------------------------
# A DEF lists its pins sorted by name, and a database read from it keeps
# that order, which the abstract and the netlist then follow. The list lets
# the ECO's database be read with the 1.2 top's own order.

read_db $::env(START_DB)
set out [open $::env(PIN_ORDER) w]
foreach bterm [[ord::get_db_block] getBTerms] {
    puts $out [$bterm getName]
}
close $out
