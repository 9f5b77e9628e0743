# ============================================================================
# eco_hold.tcl             hold repair on the routed partition
# ============================================================================
# Sign-off read hold on scan paths between gated branches up to 10 ps under
# the tree stage's figure once the wires were routed (+5.3 ps against
# +15.0 ps, run bank 12). The routed layout is extracted and hold is
# repaired on it, with only the new cells moving.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc bank_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/5_4_eco.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_sdc $::env(BANK_SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
bank_extract
puts [format "eco_hold: before, setup %.1f ps, hold %.1f ps" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}

remove_fillers
global_route -start_incremental
repair_timing -hold -setup_margin 10 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# New and resized cells are legalized with the others held, and their nets
# routed again.
set added {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } elseif {[$inst getPlacementStatus] ni {FIRM COVER LOCKED}} {
        lappend added $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
puts "eco_hold: [llength $added] cells added or resized, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M6 -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

bank_extract
puts [format "eco_hold: after, setup %.1f ps, hold %.1f ps" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
file delete $::env(OBJECTS_DIR)/5_4_eco.spef
