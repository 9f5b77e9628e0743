# ============================================================================
# place_post.tcl           ties, spares, scan chains and port drivers
# ============================================================================

source [file join [file dirname [info script]] revision_ties.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_ties.tcl]
