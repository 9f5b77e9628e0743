# ============================================================================
# views.sdc                constraints for the top's timing views
# ============================================================================
# The flow mode of the top's constraints, with two changes. The timing
# model counts a port's driving cell into every arc, which the core would
# count a second time with its own driver, so the drivers are left out.
# Setup from scan_en and the scan inputs is timed again, so that the model
# holds the chain arcs that the core's shift mode needs.

rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. .. constraints trf.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

unset_path_exceptions -setup -from [get_ports {scan_in[*] scan_en}]
