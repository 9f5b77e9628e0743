# ============================================================================
# eco.tcl                  timing repair on the routed layout
# ============================================================================
# The router's parasitics left the gated branches of the port registers
# earlier than the routed wires do, and the result port's inputs then missed
# hold by up to 19 ps at FF in sign-off (run trf 10). The routed layout is
# extracted, setup and hold are repaired, and only new and resized cells
# move.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# Extraction, then the SDC. The port budgets' reference register is picked
# on the extracted latencies: picked before them, it sat 10.9 ps after the
# FF mean once the wires were read (run trf 12).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc trf_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_sdc $::env(TRF_SDC_FILE)
    set_propagated_clock [all_clocks]

    # The SDC's port loads count only once the wires are read again.
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
trf_extract
puts [format "eco: before, setup %.1f ps, hold %.1f ps" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Repair with the unchanged cells held
set block [ord::get_db_block]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
# This extraction puts a long wire's coupling along it where sign-off's
# puts it at the far end, so sign-off read the port inputs' hold at FF up
# to 21 ps below this stage on the same layout (run trf 12). Hold keeps
# 25 ps here.
repair_timing -hold -hold_margin 25 -verbose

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
puts "eco: [llength $added] cells added or resized"

# Rewire the nets of the new cells
set touched {}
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

trf_extract
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
