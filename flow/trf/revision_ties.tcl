# ============================================================================
# revision_ties.tcl        revision tie pairs placed together
# ============================================================================
# Global placement leaves the unloaded tie of each bit wherever its missing
# wires let it. It goes beside its loaded partner, next to the read logic,
# so that a metal change between the two stays short.

set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach {name pin} {u_high H u_low L} {
        set inst [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].$name"]
        if {$inst eq "NULL"} {
            error "revision_ties: no tie $name of bit $bit"
        }
        set net [[$inst findITerm $pin] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        lappend pair [list $inst $loads]
    }
    set loaded [lsearch -inline -all -index 1 -not -exact $pair 0]
    set unloaded [lsearch -inline -all -index 1 -exact $pair 0]
    if {[llength $loaded] != 1 || [llength $unloaded] != 1} {
        error "revision_ties: bit $bit has [llength $loaded] loaded ties"
    }
    set partner [lindex $loaded 0 0]
    lassign [$partner getLocation] x y
    set inst [lindex $unloaded 0 0]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "revision_ties: 8 unloaded ties placed beside their partners"
