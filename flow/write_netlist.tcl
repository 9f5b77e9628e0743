# ============================================================================
# write_netlist.tcl        netlist of a saved stage for equivalence
# ============================================================================
# The scan outputs have no functional meaning, so the ports named in
# BANK_DROP_PORTS are taken off, as they are off the reference. Taps have
# no function.

read_db $::env(BANK_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    foreach pattern $::env(BANK_DROP_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            break
        }
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(BANK_NETLIST)
