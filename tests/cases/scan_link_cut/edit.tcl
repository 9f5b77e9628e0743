# ============================================================================
# edit.tcl                 chain link cut, a bad scan case
# ============================================================================

set block [ord::get_db_block]

# Synthesis appends the register's kind to its name
set matches {}
foreach inst [$block getInsts] {
    if {[string match {bank_rst_n$*} [$inst getName]]} {
        lappend matches $inst
    }
}
if {[llength $matches] != 1} {
    error "scan_link_cut: [llength $matches] flops named bank_rst_n"
}
set flop [lindex $matches 0]
[$flop findITerm SI] disconnect
