# ============================================================================
# edit.tcl                 scan enable tied low, a bad scan case
# ============================================================================

set block [ord::get_db_block]

# Synthesis appends the register's kind to its name
set matches {}
foreach inst [$block getInsts] {
    if {[string match {in_rd_valid$*} [$inst getName]]} {
        lappend matches $inst
    }
}
if {[llength $matches] != 1} {
    error "scan_enable_low: [llength $matches] flops named in_rd_valid"
}
set flop [lindex $matches 0]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low

set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
