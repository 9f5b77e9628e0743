# ============================================================================
# edit.tcl                 database edits of the B0 patch
# ============================================================================

namespace eval edit {
    variable touched [dict create]
    variable added {}
    variable anchor {}
    variable anchors [dict create]
    variable group_of [dict create]
    variable removed 0
    variable report {}
}

proc edit::note {text} {
    variable report
    lappend report $text
    puts "eco: $text"
}

proc edit::touch {net} {
    variable touched
    if {$net ne "NULL" && $net ne ""} {
        dict set touched [$net getName] $net
    }
}

proc edit::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc edit::escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
# Each bit of the ID's revision field has a high and a low tie cell beside
# it. The bit's loads move to the tie that drives them in the netlist, so
# the revision changes by wires alone.
proc edit::revision_ties {space} {
    upvar #0 ${space}::loads loads
    set block [ord::get_db_block]
    set moved 0
    set bits {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set base "u_regs.u_revision.g_bit\[$bit\]"
        set wanted {}
        foreach {tie pin} {u_high H u_low L} {
            set net [cones::pin_net $space $base.$tie $pin]
            if {$net ne "" && [info exists loads($net)]} {
                lappend wanted $tie $pin
            }
        }
        if {[llength $wanted] != 2} {
            error "edit: revision bit $bit has [expr {[llength $wanted] / 2}] loaded ties in the netlist"
        }
        lassign $wanted target_name target_pin
        lassign [expr {$target_name eq "u_high" ? {u_low L} : {u_high H}}] source_name source_pin

        set target [$block findInst [escaped $base.$target_name]]
        set source [$block findInst [escaped $base.$source_name]]
        if {$target eq "NULL" || $source eq "NULL"} {
            error "edit: the layout lacks a revision tie of bit $bit"
        }
        set target_net [[$target findITerm $target_pin] getNet]
        if {$target_net eq "NULL"} {
            set target_net [odb::dbNet_create $block "$base.[expr {$target_pin eq "H" ? "high" : "low"}]"]
            [$target findITerm $target_pin] connect $target_net
        }
        set source_net [[$source findITerm $source_pin] getNet]
        if {$source_net ne "NULL"} {
            foreach iterm [$source_net getITerms] {
                set inst [$iterm getInst]
                if {$inst ne $source} {
                    connect $inst [[$iterm getMTerm] getName] $target_net
                    incr moved
                }
            }
        }
        lappend bits [expr {$target_name eq "u_high" ? 1 : 0}]
    }
    note "revision ties [join [lreverse $bits] {}] (bits 7 to 0), $moved loads moved"
    return $moved
}

# Spare gates and flops whose inputs have left their island's tie nets or
# whose outputs drive a load other than the scan chain
proc edit::used_spares {} {
    set used {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_i\d+)_} [$inst getName] -> island]
                || [string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads > ([string match SDFH* [[$inst getMaster] getName]] ? 1 : 0)} {
                    lappend used [$inst getName]
                    break
                }
            } elseif {$pin ni {CLK SE SI} && ![string match ${island}_low* [$net getName]]} {
                lappend used [$inst getName]
                break
            }
        }
    }
    return $used
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Cells and nets of the patch take B0's names behind "b0". A patch point's
# B0 net is the database net whose loads it takes over, and that net's old
# driver is cut off. New flops keep B0's register names and become scan
# flops, with CLK, SE and SI left for the clock leaf and the chain.
proc edit::apply {space cells flops points references} {
    variable added
    variable group_of
    set block [ord::get_db_block]
    set db [ord::get_db]

    set nets [dict create]
    set cut {}
    set inverters {}
    foreach point $points {
        lassign $point kind target
        if {$kind eq "net"} {
            foreach iterm [[set ::${space}::net_object($target)] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend cut [$iterm getInst]
                }
            }
        }
    }

    foreach point $points {
        lassign $point kind target b0_net inverted
        if {$kind eq "pin"} {
            continue
        }
        set target_net [set ::${space}::net_object($target)]
        foreach iterm [$target_net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        touch $target_net
        if {$inverted} {
            set net [odb::dbNet_create $block "b0$b0_net"]
            dict set nets $b0_net $net
            lappend inverters $net $target_net
        } else {
            dict set nets $b0_net $target_net
        }
    }

    foreach flop $flops {
        lassign $flop name master data
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
            error "edit: no scan twin of $master for $name"
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [escaped $name]]
        set output [odb::dbNet_create $block [escaped [regsub {\$.*$} $name {}]]]
        [$inst findITerm QN] connect $output
        dict set nets "flop $name" $output
        lappend added $inst
        dict set group_of $inst net
    }

    foreach cell $cells {
        lassign $cell name master pins group
        set inst [odb::dbInst_create $block [$db findMaster $master] "b0$name"]
        if {$inst eq "NULL"} {
            error "edit: cannot create b0$name of $master"
        }
        lappend added $inst
        dict set group_of $inst $group
        foreach {pin reference} $pins {
            [$inst findITerm $pin] connect [reference_net $space $reference nets]
        }
    }
    foreach flop $flops {
        lassign $flop name master data
        set inst [$block findInst [escaped $name]]
        [$inst findITerm D] connect [reference_net $space $data nets]
    }
    foreach point $points reference $references {
        lassign $point kind target
        if {$kind eq "pin"} {
            set iterm [[$block findInst [escaped $target]] findITerm D]
            set old_net [$iterm getNet]
            touch $old_net
            $iterm disconnect
            $iterm connect [reference_net $space $reference nets]
            if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
                foreach driver [$old_net getITerms] {
                    lappend cut [$driver getInst]
                }
            }
        }
    }
    set count 0
    foreach {input output} $inverters {
        set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "b0_inverter_[incr count]"]
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        lappend added $inst
        dict set group_of $inst net
    }
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    note "[llength $cells] patch cells, [llength $flops] flops, [llength $inverters] inverters, [llength $points] patch points"
    sweep $cut
}

proc edit::reference_net {space reference nets_name} {
    upvar $nets_name nets
    lassign $reference kind name
    switch -- $kind {
        net {
            return [set ::${space}::net_object($name)]
        }
        flop {
            return [dict get $nets "flop $name"]
        }
        new {
            if {![dict exists $nets $name]} {
                dict set nets $name [odb::dbNet_create [ord::get_db_block] "b0$name"]
            }
            return [dict get $nets $name]
        }
    }
    error "edit: unknown reference $reference"
}

# Anchors: the centre of the drivers that the net patch points cut off,
# and the register of each D pin patch point. The patch tries the database
# nets of a B0 net's function nearest its anchor first.
proc edit::set_anchors {space points} {
    variable anchors
    set block [ord::get_db_block]
    set anchors [dict create]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach point $points {
        lassign $point kind target
        if {$kind eq "pin"} {
            dict set anchors "pin $target" [centre [$block findInst [escaped $target]]]
            continue
        }
        foreach iterm [[set ::${space}::net_object($target)] getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [centre [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "edit: no net patch point to place the new flops by"
    }
    dict set anchors net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set ::cones::rank [list edit::rank $space]
}

proc edit::rank {space group nets} {
    variable anchors
    variable anchor
    set anchor [dict get $anchors $group]
    set ranked {}
    foreach net $nets {
        lappend ranked [list [distance_to_anchor [set ::${space}::net_object($net)]] $net]
    }
    lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}
}

# Distance of a net's driver from the current anchor
proc edit::distance_to_anchor {net} {
    variable anchor
    lassign $anchor anchor_x anchor_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [centre [$iterm getInst]] x y
            return [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $anchor_x) + abs(([$box yMin] + [$box yMax]) / 2 - $anchor_y)}]
    }
    return 1e12
}

# Logic left without a load goes, back to the registers, ports and
# partitions
proc edit::sweep {instances} {
    variable removed
    variable touched
    set names {}
    set gone [dict create]
    set queue $instances
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        if {[dict exists $gone $inst] || [regexp {^(SDF|DFF|ICG|TAP|trf_bank)} [[$inst getMaster] getName]]
                || [$inst isDoNotTouch]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set used 1
            }
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    set used 1
                }
            }
        }
        if {$used} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
                continue
            }
            touch $net
            lappend inputs $net
        }
        lappend names [$inst getName]
        dict set gone $inst 1
        odb::dbInst_destroy $inst
        incr removed
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend queue [$iterm getInst]
                }
            }
        }
    }
    note "$removed cells left without a load removed: [join $names {, }]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the anchor of its patch point, and moves
# towards the cells it connects to within 40 um of them, nets of more than
# 16 pins aside, over a few rounds, so that chains of new cells settle
# between their ends.
proc edit::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc edit::place_targets {} {
    variable added
    variable anchors
    variable group_of
    set reach [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach inst $added {
        $inst setLocation {*}[dict get $anchors [dict get $group_of $inst]]
        $inst setPlacementStatus PLACED
    }
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $added {
            lassign [dict get $anchors [dict get $group_of $inst]] anchor_x anchor_y
            set sum_x [expr {2 * $anchor_x}]
            set sum_y [expr {2 * $anchor_y}]
            set count 2
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}
                        || [llength [$net getITerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    lassign [centre $other_inst] x y
                    if {abs($x - $anchor_x) + abs($y - $anchor_y) > $reach} {
                        continue
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}

# Fill and decap cells beside the given cells go, so that the legalizer
# finds sites for them near their targets.
proc edit::clear_fill {instances margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {int($margin * $dbu)}]
    set boxes {}
    foreach inst $instances {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set cleared 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    return $cleared
}

# Legal places for the given cells, every other cell held
proc edit::legalize {instances} {
    set moving [dict create]
    foreach inst $instances {
        dict set moving $inst 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set before [dict create]
    foreach inst $instances {
        dict set before $inst [centre $inst]
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set longest 0.0
    foreach inst $instances {
        lassign [dict get $before $inst] x0 y0
        lassign [centre $inst] x1 y1
        set longest [expr {max($longest, double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu)}]
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    return $longest
}

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# A flop's clock leaf is ungated when the net traces back to the clk port
# through buffers and inverters alone.
proc edit::clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The nearest scan flop on an ungated clk leaf, whose chain goes on to
# another flop's SI
proc edit::nearest_neighbour {inst} {
    variable added
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    set leaves [dict create]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other in $added || ![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        set leaf [[$other findITerm CLK] getNet]
        if {![dict exists $leaves $leaf]} {
            dict set leaves $leaf [expr {[clock_port $leaf] eq "clk"}]
        }
        if {![dict get $leaves $leaf] || [chain_successor $other] eq ""} {
            continue
        }
        set best $other
        set best_distance $distance
    }
    if {$best eq ""} {
        error "edit: no ungated clk flop near [$inst getName]"
    }
    return $best
}

# The SI pin that follows a flop on its chain, through buffers
proc edit::chain_successor {flop} {
    set queue [list [[$flop findITerm QN] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# The scan output that a flop's chain reaches
proc edit::chain_port {flop} {
    for {set count 0} {$count < 2000} {incr count} {
        set queue [list [[$flop findITerm QN] getNet]]
        set next ""
        while {$next eq "" && [llength $queue]} {
            set queue [lassign $queue net]
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                } elseif {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} $master]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "edit: the chain of [$flop getName] reaches no scan output"
        }
        set flop $next
    }
    error "edit: the chain of [$flop getName] does not end"
}

# A0's chain report, with the flops added to their chain
proc edit::chain_report {a0_report report port count} {
    if {![regexp {\[(\d+)\]} $port -> chain]} {
        error "edit: no chain number in $port"
    }
    set input [open $a0_report]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set found 0
    set output [open $report w]
    foreach line $lines {
        if {[regexp {^(chain +(\d+) +\S+ +flops +)(\d+)(.*)$} $line -> head number flops tail] && $number == $chain} {
            set line [format "%s%*d%s" $head [string length $flops] [expr {$flops + $count}] $tail]
            set found 1
        }
        puts $output $line
    }
    close $output
    if {!$found} {
        error "edit: chain $chain is not in $a0_report"
    }
}

# New flops go on the clock leaf and the scan enable branch of their
# nearest neighbour, and into its chain after it, one after the other.
# Every SDFH stage inverts, so the chain stays a plain run of inverting
# stages.
proc edit::clock_and_scan {flops} {
    set block [ord::get_db_block]
    set first [$block findInst [escaped [lindex $flops 0 0]]]
    set neighbour [nearest_neighbour $first]
    set leaf [[$neighbour findITerm CLK] getNet]
    set enable [[$neighbour findITerm SE] getNet]
    set successor [chain_successor $neighbour]
    set link [$successor getNet]
    foreach flop $flops {
        set inst [$block findInst [escaped [lindex $flop 0]]]
        connect $inst CLK $leaf
        connect $inst SE $enable
        connect $inst SI $link
        set link [[$inst findITerm QN] getNet]
    }
    touch [$successor getNet]
    $successor disconnect
    $successor connect $link
    touch $link
    set port [chain_port $neighbour]
    note "flops on clock leaf [$leaf getName], in the chain of $port after [$neighbour getName] and before [[$successor getInst] getName]"
    return $port
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc edit::destroy_wires {} {
    variable touched
    set count 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
