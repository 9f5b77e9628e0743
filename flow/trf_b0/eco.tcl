# ============================================================================
# eco.tcl                  B0 store priority on A0's routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRF_B0_START)
read_sdc $::env(TRF_B0_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set flow_dir [file dirname [info script]]
source $flow_dir/cones.tcl
source $flow_dir/edit.tcl
interp recursionlimit {} 20000
set started [clock seconds]
set report_file $::env(REPORTS_DIR)/b0_eco.txt

# Extraction, then the SDC, whose port budgets pick their reference
# register on the extracted latencies, as in A0's routed repair stage. The
# final one is written as B0's routed SDC.
proc b0_extract {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/b0_eco.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_sdc $::env(TRF_SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    edit::note [format "%s, setup %.1f ps at SS, hold %.1f ps at FF" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
cones::read_netlist a0 $::env(TRF_B0_A0_SYNTH)
cones::read_netlist b0 $::env(TRF_B0_SYNTH)
cones::read_block layout

set mismatched [cones::differing_registers layout a0]
if {[llength $mismatched]} {
    error "eco: [llength $mismatched] registers of the A0 layout differ from its synthesis, first [lindex $mismatched 0]"
}

# The revision field is set by its tie cells, and the layout is read again,
# so that the registers that read it are not patched.
global_route -start_incremental
edit::revision_ties b0
namespace delete ::layout
cones::read_block layout

lassign [cones::changed_registers layout b0] added changed
edit::note "[llength $added] new registers, [llength $changed] of A0's with another D function"

set points [cones::patch_points layout b0 $added]
edit::set_anchors layout $points
lassign [cones::patch_cells layout b0 $added $points] cells flops references

set channel [open $::env(REPORTS_DIR)/b0_patch.txt w]
puts $channel "new registers\n  [join $added "\n  "]"
puts $channel "changed registers\n  [join $changed "\n  "]"
puts $channel "patch points\n  [join $points "\n  "]"
puts $channel "cells\n  [join $cells "\n  "]"
puts $channel "flops\n  [join $flops "\n  "]"
close $channel

# ----------------------------------------------------------------------------
# Database edit
# ----------------------------------------------------------------------------
edit::apply layout $cells $flops $points $references

# Every register of the edited database must now have B0's D function.
cones::read_block patched
set left [cones::differing_registers patched b0]
if {[llength $left]} {
    error "eco: [llength $left] registers of the patched layout differ from B0's synthesis, first [lindex $left 0]"
}
edit::note "every register of the patched layout has its D function of B0's synthesis"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The legalizer finds sites only where fill and decap were taken out, so
# every cell of A0 stays where it is.
edit::place_targets
edit::note "[edit::clear_fill $edit::added 2.0] fill cells taken out beside the new cells"
edit::note [format "new cells moved up to %.1f um from their targets" [edit::legalize $edit::added]]

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
set port [edit::clock_and_scan $flops]
edit::chain_report $::env(TRF_B0_A0_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt $port [llength $flops]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
proc b0_route {} {
    edit::note "[edit::destroy_wires] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/b0_eco_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -droute_end_iter 64 -verbose 1
}
b0_route
b0_extract "patched"

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
# The margins of A0's routed repair stage. Repair runs only where the patch
# left a path inside them, so that A0's cells keep their sizes elsewhere,
# and the cells it adds or resizes are placed like the patch.
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
if {$setup_slack < 10 || $hold_slack < 10} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set edit::touched [dict create]
    global_route -start_incremental
    if {$setup_slack < 10} {
        repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
    }
    if {$hold_slack < 10} {
        repair_timing -hold -setup_margin 10 -hold_margin 10 -verbose
    }
    set repaired {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend repaired $inst
        }
    }
    edit::note "[llength $repaired] cells added or resized by repair"
    edit::clear_fill $repaired 2.0
    edit::legalize $repaired
    b0_route
} else {
    edit::note "no repair, both slacks within the margins"
}

filler_placement -prefix B0_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
b0_extract "final"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set patch_pins [get_pins -of_objects [get_cells {b0* *st_waits*}] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $patch_pins -format full_clock_expanded \
    > $::env(REPORTS_DIR)/b0_patch_timing.txt
report_checks -path_delay min -corner fast -through $patch_pins -format full_clock_expanded \
    >> $::env(REPORTS_DIR)/b0_patch_timing.txt
edit::note "run time [expr {[clock seconds] - $started}] s"

set channel [open $report_file w]
puts $channel [join $edit::report \n]
close $channel

set used [edit::used_spares]
if {[llength $used]} {
    error "eco: [llength $used] spare cells were taken into use, first [lindex $used 0]"
}
edit::note "every spare cell is left unused"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
file delete $::env(OBJECTS_DIR)/b0_eco.spef
