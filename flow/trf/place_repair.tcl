# ============================================================================
# place_repair.tcl         setup repair after placement resizing
# ============================================================================
# Port paths cross the channels from the spine to the west and east edges,
# so they are repaired here on placement wires, ahead of legalization. Hold
# waits for the clock tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
