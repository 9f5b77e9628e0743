# ============================================================================
# eco.tcl                  B1 store priority by metal on B0's routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRF_B1_START)
read_sdc $::env(TRF_B1_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set b0_flow [file join [file dirname [info script]] .. trf_b0]
source $b0_flow/cones.tcl
source $b0_flow/edit.tcl
interp recursionlimit {} 20000
set started [clock seconds]
set block [ord::get_db_block]

# Every cell with its master, place, orientation and status, fill included
proc b1_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set base_cells [b1_cells]

# Length and segment count of every net's wire
proc b1_wires {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set wires [$net getName] [list [$wire getLength] [$wire count] [$net getSigType]]
        }
    }
    return $wires
}
set base_wires [b1_wires]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
cones::read_netlist b0 $::env(TRF_B1_B0_SYNTH)
cones::read_netlist b1 $::env(TRF_B1_SYNTH)
cones::read_block layout

set mismatched [cones::differing_registers layout b0]
if {[llength $mismatched]} {
    error "eco: [llength $mismatched] registers of the B0 layout differ from B0's synthesis, first [lindex $mismatched 0]"
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
global_route -start_incremental
edit::revision_ties b1
namespace delete ::layout
cones::read_block layout

set differing [cones::differing_registers layout b1]
if {![llength $differing]} {
    error "eco: no register differs from B1's synthesis, so there is nothing to patch"
}
edit::note "[llength $differing] registers differ from B1's synthesis before the patch"

# ----------------------------------------------------------------------------
# Count flops and spares
# ----------------------------------------------------------------------------
set count_nets {}
set count_x 0
set count_y 0
foreach bit {0 1 2} {
    set flop ""
    foreach inst [$block getInsts] {
        if {[string match "u_control.u_arbiter.st_waits\\\[$bit\\\]*" [cones::clean [$inst getName]]]
                && [string match SDFH* [[$inst getMaster] getName]]} {
            set flop $inst
        }
    }
    if {$flop eq ""} {
        error "eco: no flop of st_waits\[$bit\]"
    }
    lappend count_nets [[$flop findITerm QN] getNet]
    lassign [$flop getLocation] x y
    incr count_x $x
    incr count_y $y
}
set count_x [expr {$count_x / 3}]
set count_y [expr {$count_y / 3}]
lassign $count_nets bit0_net bit1_net bit2_net

# An island serves when its OAI21 and OA21 both have open outputs.
proc b1_unused {inst} {
    set net [[$inst findITerm Y] getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] <= 1}
}
set island ""
set best 1e18
foreach inst [$block getInsts] {
    if {![regexp {^(spare_i\d+)_oai210$} [$inst getName] -> name]} {
        continue
    }
    set other [$block findInst ${name}_oa210]
    if {$other eq "NULL" || ![b1_unused $inst] || ![b1_unused $other]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $count_x) + abs($y - $count_y)}]
    if {$distance < $best} {
        set best $distance
        set island $name
    }
}
if {$island eq ""} {
    error "eco: no island with an unused OAI21 and OA21"
}
set dbu [$block getDbUnitsPerMicron]
edit::note [format "island %s, %.1f um from the count flops" $island [expr {double($best) / $dbu}]]

# The count flops give QN, the inverse of each bit. OAI21 of the three QN
# gives the priority w2 | w1 & w0, and OA21 of them its inverse.
set priority_gate [$block findInst ${island}_oai210]
set inverse_gate  [$block findInst ${island}_oa210]
set names(priority) b1_store_priority
set names(inverse)  b1_store_priority_n
foreach {role gate} [list priority $priority_gate inverse $inverse_gate] {
    cones::add_instance layout [cones::clean [$gate getName]] [[$gate getMaster] getName] \
        [list A1 [cones::clean [$bit1_net getName]] A2 [cones::clean [$bit0_net getName]] \
              B [cones::clean [$bit2_net getName]] Y $names($role)]
}

# ----------------------------------------------------------------------------
# Loads of bit 2
# ----------------------------------------------------------------------------
# The bit's nets, through its inverters and buffers, with their polarity
# (1 where the net carries the bit inverted), and the pins that read them.
# Scan inputs stay on the chain.
set family [list [list $bit2_net 1]]
set candidates {}
for {set index 0} {$index < [llength $family]} {incr index} {
    lassign [lindex $family $index] net inverted
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || [string match spare_i* [$inst getName]] || $pin eq "SI"} {
            continue
        }
        if {[regexp {^(INV|BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend family [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
            }
            continue
        }
        lappend candidates [list $inst $pin $net $inverted]
    }
}
if {[llength $candidates] > 12} {
    error "eco: [llength $candidates] loads of bit 2, too many to try"
}
edit::note "[llength $candidates] loads of bit 2 on [llength $family] nets"

# Registers whose cones hold bit 2
set affected [dict create]
set queue [lmap entry $family {cones::clean [[lindex $entry 0] getName]}]
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || ![info exists ::layout::loads($net)]} {
        continue
    }
    dict set seen $net 1
    foreach load $::layout::loads($net) {
        lassign $load inst pin
        if {[regexp {^(DFF|SDF)} $::layout::master($inst)]} {
            if {$pin eq "D"} {
                dict set affected $inst 1
            }
            continue
        }
        foreach {other_pin other_net} $::layout::pins($inst) {
            if {[cones::is_output $::layout::master($inst) $other_pin]} {
                lappend queue $other_net
            }
        }
    }
}
set affected [dict keys $affected]
foreach register $differing {
    if {$register ni $affected} {
        error "eco: $register differs from B1's synthesis but does not read bit 2"
    }
}
edit::note "[llength $affected] registers read bit 2"

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------
# Each load either keeps its net or takes the new priority of the same
# polarity. The smallest set of moves after which every register that reads
# bit 2 has B1's D function is kept.
proc b1_set_pin {inst pin net} {
    set pins $::layout::pins($inst)
    set index [lsearch -exact $pins $pin]
    lset pins [expr {$index + 1}] $net
    set ::layout::pins($inst) $pins
}

proc b1_mismatches {registers} {
    cones::forget layout
    set count 0
    foreach register $registers {
        if {[cones::data_signature layout $register] != [cones::data_signature b1 $register]} {
            incr count
        }
    }
    return $count
}

set size [llength $candidates]
set orders {}
for {set mask 1} {$mask < (1 << $size)} {incr mask} {
    set bits 0
    for {set k 0} {$k < $size} {incr k} {
        incr bits [expr {($mask >> $k) & 1}]
    }
    lappend orders [list $bits $mask]
}
set chosen -1
foreach order [lsort -integer -index 0 $orders] {
    set mask [lindex $order 1]
    for {set k 0} {$k < $size} {incr k} {
        lassign [lindex $candidates $k] inst pin net inverted
        set name [cones::clean [$inst getName]]
        if {($mask >> $k) & 1} {
            b1_set_pin $name $pin $names([expr {$inverted ? "inverse" : "priority"}])
        } else {
            b1_set_pin $name $pin [cones::clean [$net getName]]
        }
    }
    if {[b1_mismatches $affected] == 0} {
        set chosen $mask
        break
    }
}
if {$chosen < 0} {
    error "eco: no set of moves of the loads of bit 2 gives B1's D functions"
}

# The moves are proved by the SAT solver on every register that reads bit 2.
set pairs {}
foreach register $affected {
    lappend pairs [list layout [cones::pin_net layout $register D] b1 [cones::pin_net b1 $register D] 0]
}
set proved [cones::prove $pairs]
if {[lsearch -exact $proved 0] >= 0} {
    error "eco: the SAT solver shows [llength [lsearch -all -exact $proved 0]] registers differing from B1"
}
edit::note "the D functions of all [llength $affected] registers that read bit 2 are proved equal to B1's"

# ----------------------------------------------------------------------------
# Database edit
# ----------------------------------------------------------------------------
set used {}
set moves {}
for {set k 0} {$k < $size} {incr k} {
    if {($chosen >> $k) & 1} {
        lassign [lindex $candidates $k] inst pin net inverted
        set role [expr {$inverted ? "inverse" : "priority"}]
        if {$role ni $used} {
            lappend used $role
        }
        lappend moves [list $inst $pin $role]
    }
}
foreach role $used {
    set gate [expr {$role eq "priority" ? $priority_gate : $inverse_gate}]
    set output [odb::dbNet_create $block $names($role)]
    set nets($role) $output

    # A spare is dont_touch until it is used, and again after.
    $gate setDoNotTouch 0
    edit::connect $gate A1 $bit1_net
    edit::connect $gate A2 $bit0_net
    edit::connect $gate B $bit2_net
    edit::connect $gate Y $output
    $gate setDoNotTouch 1
    edit::note "[$gate getName] ([[$gate getMaster] getName]) drives $names($role)"
}
foreach move $moves {
    lassign $move inst pin role
    edit::connect $inst $pin $nets($role)
    edit::note "[$inst getName]/$pin moves to $names($role)"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
edit::note "[edit::destroy_wires] nets to route again: [join [dict keys $edit::touched] {, }]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/b1_eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set changed {}
set after_cells [b1_cells]
foreach name [lsort -unique [concat [dict keys $base_cells] [dict keys $after_cells]]] {
    if {![dict exists $after_cells $name] || ![dict exists $base_cells $name]
            || [dict get $after_cells $name] ne [dict get $base_cells $name]} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "eco: [llength $changed] cells added, removed, moved or swapped, first [lindex $changed 0]"
}
edit::note "every cell of B0 stays with its master, place and orientation ([dict size $base_cells] cells)"

# The router may move neighbouring wires, never a clock net's.
set rewired {}
set clock_rewired {}
set after_wires [b1_wires]
dict for {name entry} $after_wires {
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $entry} {
        lappend rewired $name
        if {[lindex $entry 2] eq "CLOCK"} {
            lappend clock_rewired $name
        }
    }
}
set touched_names [dict keys $edit::touched]
set neighbours {}
foreach name $rewired {
    if {$name ni $touched_names} {
        lappend neighbours $name
    }
}
edit::note "[llength $rewired] nets with new wires, [llength $neighbours] of them untouched neighbours: [join $neighbours {, }]"
if {[llength $clock_rewired]} {
    error "eco: the router changed the wires of clock nets [join $clock_rewired {, }]"
}

set used_spares [edit::used_spares]
set expected [lmap role $used {[expr {$role eq "priority" ? $priority_gate : $inverse_gate}] getName}]
if {[lsort $used_spares] ne [lsort $expected]} {
    error "eco: spares in use [join $used_spares {, }], expected [join $expected {, }]"
}
edit::note "spares in use: [join $used_spares {, }]"

cones::read_block patched
set left [cones::differing_registers patched b1]
if {[llength $left]} {
    error "eco: [llength $left] registers of the patched layout differ from B1's synthesis, first [lindex $left 0]"
}
edit::note "every register of the patched layout has its D function of B1's synthesis"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/b1_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc $::env(TRF_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef
edit::note [format "final, setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

set spare_pins [get_pins -of_objects [get_cells [lmap role $used {
    [expr {$role eq "priority" ? $priority_gate : $inverse_gate}] getName}]] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $spare_pins -format full_clock_expanded \
    -fields {fanout cap slew} > $::env(REPORTS_DIR)/b1_spare_timing.txt
report_checks -path_delay min -corner fast -through $spare_pins -format full_clock_expanded \
    -fields {fanout cap slew} >> $::env(REPORTS_DIR)/b1_spare_timing.txt
foreach pin $spare_pins {
    edit::note [format "through %s: setup %.1f ps at SS, hold %.1f ps at FF" [get_full_name $pin] \
        [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack] \
        [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0] slack]]
}
edit::note "run time [expr {[clock seconds] - $started}] s"

set channel [open $::env(REPORTS_DIR)/b1_eco.txt w]
puts $channel [join $edit::report \n]
close $channel

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
file delete $spef
