# ============================================================================
# place_repair.tcl         setup repair, spares, scan chains and port drivers
# ============================================================================
# Port paths cross the channels from the spine to the west and east edges,
# so they are repaired here on placement wires, ahead of legalization. Hold
# waits for the clock tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Spare islands follow the repair, whose buffers on the port wires stand in
# the channels and side margins where global placement left no cell. Made
# before it, the islands left 1,013 of those buffers more than 32 um from a
# spare (run trf 28). The cells are legalized first, since the islands go
# where cells stand and global placement leaves some over the partitions,
# from where legalization moved a port buffer 23 um into the side margin.
# The chains and the port drivers follow the spares, as they did global
# placement: the spare flops join the chains, and a scan output must be
# stitched before its tie gets a copy of its own.
detailed_placement
source [file join [file dirname [info script]] .. spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_ties.tcl]
