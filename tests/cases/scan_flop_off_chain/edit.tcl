# ============================================================================
# edit.tcl                 flop left off its chain, a bad scan case
# ============================================================================
# The next stage takes the flop's scan input net, and the flop's own scan
# input is tied low.

set block [ord::get_db_block]

# Synthesis appends the register's kind to its name
set matches {}
foreach inst [$block getInsts] {
    if {[string match {init_busy$*} [$inst getName]]} {
        lappend matches $inst
    }
}
if {[llength $matches] != 1} {
    error "scan_flop_off_chain: [llength $matches] flops named init_busy"
}
set flop [lindex $matches 0]

set scan_input [[$flop findITerm SI] getNet]
set followers {}
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend followers $iterm
    }
}
if {[llength $followers] != 1} {
    error "scan_flop_off_chain: [llength $followers] scan inputs follow init_busy"
}
set next_input [lindex $followers 0]
$next_input disconnect
$next_input connect $scan_input

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $low
