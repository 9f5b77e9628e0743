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
# Tree nets that reach far, and hold
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}

# The spare flops of the islands sit on the ungated tree, away from the
# other registers, and the tree builder, which aims only at the registers'
# clock pins, hangs each on a leaf of its own. A BUFx6f drove five such
# leaves over 158 um of routed wire, up to 74 um from it, and its far
# leaves read 105.5 ps of slew at SS (run bank 12), where the gated
# branches' nets of that reach, driven by BUFx24, stay under 85 ps. Every
# tree buffer that drives only other tree cells, one of them more than
# CLOCK_FAR_SPAN um away, takes the BUFx24 here, on the routed layout:
# sized up at the tree stage instead, the placement and routes after it
# changed, and detours along the south edge broke the slew limit of 39
# signal pins (run bank 13).
set far_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set far_dbu    [$block getDbUnitsPerMicron]
set far_sized  {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq {} || [llength $loads] == 0} {
        continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || ![string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    set span 0
    set only_tree 1
    lassign [$driver getAvgXY] ok dx dy
    foreach load $loads {
        if {![string match clkbuf_* [[$load getInst] getName]]} {
            set only_tree 0
        }
        lassign [$load getAvgXY] ok lx ly
        set span [expr {max($span, abs($lx - $dx) + abs($ly - $dy))}]
    }
    if {$only_tree && $span > $::env(CLOCK_FAR_SPAN) * $far_dbu && [$inst getMaster] ne $far_master} {
        lappend far_sized "[$inst getName] [[$inst getMaster] getName] [format %.1f [expr {double($span) / $far_dbu}]] um"
        $inst swapMaster $far_master
    }
}
puts "eco_hold: [llength $far_sized] far-reaching tree buffers sized up: [join $far_sized {; }]"

# Slew and capacitance are repaired on the extraction before hold.
remove_fillers
global_route -start_incremental
repair_design -verbose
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
report_check_types -max_slew -max_capacitance -violators -corner slow
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
file delete $::env(OBJECTS_DIR)/5_4_eco.spef
