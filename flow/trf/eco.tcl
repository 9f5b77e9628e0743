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

# The balance only adds delay. A tap whose registers lie more than half a
# step after the target on this extraction loses delay cells instead: the
# 26 registers of clk_tap_band_2_east_3, behind one delay cell put there on
# placement estimates, read 29 ps after the target here and put a result
# port register 55.7 ps after the port registers' mean in sign-off, whose
# extraction reads the long east trunk runs slower still (run trf 27).
proc trf_remove_delay {tap count} {
    set block [ord::get_db_block]
    set removed 0
    for {set index 0} {$index < $count} {incr index} {
        set tap_inst [$block findInst $tap]
        set input [$tap_inst findITerm A]
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        foreach wired [list $net $upstream] {
            $wired setDoNotTouch 0
            set wire [$wired getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        $driver setDoNotTouch 0
        $tap_inst setDoNotTouch 0
        $input disconnect
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $input connect $upstream
        $upstream setDoNotTouch 1
        $tap_inst setDoNotTouch 1
        incr removed
    }
    return $removed
}
set tap_means [trf_clock::groups slow $::env(TRF_BANK_SLOW)]
set sum 0.0
set count 0
dict for {tap entries} [trf_clock::registers] {
    if {$tap eq "aclk_tap"} continue
    set sum [expr {$sum + [dict get $tap_means $tap] * [llength $entries]}]
    incr count [llength $entries]
}
set tap_target [expr {$sum / $count}]
set step $::env(TRF_DELAY_STEP)
set removed_delays {}
dict for {tap mean} $tap_means {
    set excess [expr {int(($mean - $tap_target) / $step + 0.5)}]
    if {$excess < 1} continue
    set removed [trf_remove_delay $tap $excess]
    if {$removed} {
        lappend removed_delays [format "%s %d (%.1f ps after the target)" $tap $removed [expr {$mean - $tap_target}]]
        incr delays $removed
    }
}
puts [format "eco: target %.1f ps at SS, delay cells taken out: %s" $tap_target \
    [expr {[llength $removed_delays] ? [join $removed_delays {; }] : "none"}]]
if {$delays} {
    trf_route_changes $placed "tap delays"
    trf_extract
} else {
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds the port registers' late clock arrival within 50 ps of
# their mean, and read 50.1 ps at FF and 51.6 ps at TT on a result port
# register of a channel tap that sits behind a leaf buffer of its own
# (run trf 26), and 55.7 ps at SS on a layout whose registers all lay
# within 40 ps of the mean at FF (run trf 27). The registers are found
# here with their arrival at SS and at FF, midway between early and late,
# as sign-off measures it.
proc trf_late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((a?clk) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            return $late
        }
    }
    error "eco: no clock arrival at [get_full_name $pin]"
}

set port_registers [dict create]
set inputs [get_ports -quiet {ld_* st_* opnd_* res_* tile_*} -filter "direction == input"]
set outputs [get_ports -quiet {ld_* st_* opnd_* res_* tile_* sts_*} -filter "direction == output"]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[regexp {/(D|CLK)$} [get_full_name $pin]]} {
        set cell [get_cells -of_objects $pin]
        dict set port_registers [get_full_name $cell] $cell
    }
}
set port_mean [dict create]
set late_arrivals [dict create]
foreach corner {slow fast} {
    set middles {}
    dict for {name cell} $port_registers {
        set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
        lappend middles [trf_clock::arrival $clock_pin $corner]
        dict set late_arrivals $name $corner [lindex $middles end]
    }
    dict set port_mean $corner [trf_clock::mean $middles]
}
puts [format "eco: %d port registers, mean arrival %.1f ps at SS, %.1f ps at FF" [dict size $port_registers] \
    [dict get $port_mean slow] [dict get $port_mean fast]]
set latest [lsort -real -decreasing -index 1 [lmap {name lates} $late_arrivals {list $name [dict get $lates slow]}]]
puts "eco: latest port registers at SS: [join [lmap entry [lrange $latest 0 9] {format {%s %+.1f ps} [lindex $entry 0] [expr {[lindex $entry 1] - [dict get $port_mean slow]}]}] {; }]"

set placed [trf_placed]
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# Result port registers that spill into the east channels sit below the
# channel taps, at the end of the longest trunk runs (run trf 26). A port
# register more than 30 ps after the mean at SS or at FF moves to the
# clone of its own clock gate (same enable and test enable) whose clock
# arrives nearest the mean at SS, within 60 um and with at most 14 loads,
# if that brings it 10 ps nearer. Taking out leaf buffers instead loaded
# the channel tap and made its other registers later. The trim leaves
# 20 ps of the limit to the difference between this stage's extraction
# and sign-off's: a register within 40 ps here read 55.7 ps at SS in
# sign-off (run trf 27).
proc trf_clone_base {name} {
    regsub {_clone_[0-9]+$} [string map {\\ {}} $name] {} base
    return $base
}

set clones [dict create]
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    dict lappend clones [trf_clone_base [get_full_name $gate]] $gate
}
set skew_trim 20.0
set reach [expr {60 * $dbu}]
set moved_registers {}
set kept_registers {}
dict for {name lates} $late_arrivals {
    set late [dict get $lates slow]
    if {$late <= [dict get $port_mean slow] + $skew_trim
            && [dict get $lates fast] <= [dict get $port_mean fast] + $skew_trim} {
        continue
    }
    set register [sta::sta_to_db_inst [dict get $port_registers $name]]
    set clock_iterm [$register findITerm CLK]
    set gate_net [$clock_iterm getNet]
    set gate ""
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        lappend kept_registers [format "%s (%.1f ps at SS, no gate)" $name [expr {$late - [dict get $port_mean slow]}]]
        continue
    }
    lassign [$register getLocation] register_x register_y
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set best ""
    set best_arrival 1e9
    foreach sibling [dict get $clones [trf_clone_base [$gate getName]]] {
        set candidate [sta::sta_to_db_inst $sibling]
        if {$candidate eq $gate || [[$candidate findITerm ENA] getNet] ne $enable
                || [[$candidate findITerm SE] getNet] ne $test_enable} {
            continue
        }
        set output [[$candidate findITerm GCLK] getNet]
        lassign [$candidate getLocation] x y
        if {abs($x - $register_x) + abs($y - $register_y) > $reach || [llength [$output getITerms]] > 15} {
            continue
        }
        set arrival [trf_clock::arrival [get_pins -of_objects $sibling -filter "name == GCLK"] slow]
        if {abs($arrival - [dict get $port_mean slow]) < abs($best_arrival - [dict get $port_mean slow])} {
            set best $candidate
            set best_arrival $arrival
        }
    }
    if {$best eq "" || $best_arrival > $late - 10.0} {
        lappend kept_registers [format "%s (%.1f ps at SS, %s)" $name [expr {$late - [dict get $port_mean slow]}] \
            [expr {$best eq "" ? "no clone within reach" : "no clone 10 ps nearer"}]]
        continue
    }
    set target_net [[$best findITerm GCLK] getNet]
    foreach net [list $gate_net $target_net] {
        $net setDoNotTouch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    $clock_iterm disconnect
    $clock_iterm connect $target_net
    lappend moved_registers [format "%s (%.1f ps after the mean at SS) to %s (%.1f ps)" $name \
        [expr {$late - [dict get $port_mean slow]}] [$best getName] [expr {$best_arrival - [dict get $port_mean slow]}]]
}
puts "eco: [llength $moved_registers] port registers moved to another clone: [join $moved_registers {; }]"
puts "eco: [llength $kept_registers] port registers over the trim left in place: [join $kept_registers {; }]"
trf_route_changes $placed "port skew"
trf_extract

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
