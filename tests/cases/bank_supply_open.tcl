# ============================================================================
# bank_supply_open.tcl     one SRAM's VDD pin left off its net
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x21"} {
        [$inst findITerm VDD] disconnect
    }
}
