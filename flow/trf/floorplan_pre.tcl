# ============================================================================
# floorplan_pre.tcl        revision ties kept through repair
# ============================================================================
# The tie repair would give each load of the revision field a new tie cell
# and remove the unloaded half of every pair. The pairs are kept as
# synthesis wrote them, so that a metal change alone can set each bit.

set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_regs.u_revision.*" [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
if {$revision_ties != 16} {
    error "floorplan_pre: $revision_ties revision tie cells, 16 expected"
}
