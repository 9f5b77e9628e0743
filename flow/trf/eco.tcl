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

# Legal places for the cells added or resized since the snapshot, with
# the others held, and new wires for their nets
proc trf_route_changes {placed stage} {
    set block [ord::get_db_block]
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
    puts "eco: $stage, [llength $added] cells added or resized"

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
    puts "eco: $stage, [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -droute_end_iter 64 -verbose 1
}

proc trf_placed {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set placed [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $placed
}

remove_fillers

# ----------------------------------------------------------------------------
# Tap delays on the routed wires
# ----------------------------------------------------------------------------
# The taps were lined up on placement estimates, which put the end bands'
# registers 26 to 29 ps later than their routed wires do and the middle
# bands' 8 to 18 ps later (run trf 12). Each tap is lined up again on the
# extraction, to the nearest delay cell. The target is the mean of the
# top's registers, since the latest tap was a group of 20 registers in a
# channel and put the bulk of the spine 29 ps later (run trf 13).
source [file join [file dirname [info script]] clock_arrivals.tcl]
set placed [trf_placed]
global_route -start_incremental
set delays [trf_clock::balance $::env(TRF_BANK_SLOW) $::env(TRF_DELAY_CELL) $::env(TRF_DELAY_STEP) {} 0]
if {$delays} {
    trf_route_changes $placed "tap delays"
    trf_extract
} else {
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
# Metal fill and the final extraction took 4 to 9 ps of setup from this
# stage's figure (runs trf 12 to 16), so setup keeps 10 ps here, in hold
# repair too. With the SDC read after this extraction, sign-off read the
# worst hold at FF within 0.7 ps of this stage (+26.8 against +27.5, run
# trf 14), where it had read port inputs up to 21 ps lower before (run trf
# 12). Hold keeps the 10 ps of the tree stage.
set placed [trf_placed]
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -setup_margin 10 -hold_margin 10 -verbose
trf_route_changes $placed "repair"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

trf_extract
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
trf_clock::report $::env(REPORTS_DIR)/clock_balance_routed.txt $::env(TRF_BANK_SLOW) $::env(TRF_BANK_FAST)
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# The routed stages pass this SDC on, with the budget reference picked on
# the extraction above rather than on the global route's estimates.
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
