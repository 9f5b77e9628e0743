# ============================================================================
# place_post.tcl           revision ties after global placement
# ============================================================================
# Spares, scan chains and port drivers follow the placement's repair
# (place_repair.tcl), so that spare islands see the repair's buffers.

source [file join [file dirname [info script]] revision_ties.tcl]
