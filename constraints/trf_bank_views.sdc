# ============================================================================
# trf_bank_views.sdc       constraints for the partition's timing views
# ============================================================================
# The timing model counts a port's driving cell into every arc, which the
# top would then see twice, so the views are written without drivers.

set trf_views 1
source [file join [file dirname [info script]] trf_bank.sdc]
