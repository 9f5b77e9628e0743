# ============================================================================
# cts_pre.tcl              clock wire estimate and the clk trunk
# ============================================================================

# The platform's clock wire has 0.145 fF/um, and the routed M4 and M5 that
# the clock takes have 0.17 to 0.19. Built on it to 60 ps, the gated
# branches reached 105 to 132 ps of slew once routed (run trf 10), so the
# tree is built on M4's values and to 50 ps.
set_wire_rc -clock -layer M4

source [file join [file dirname [info script]] clock_trunk.tcl]
