# ============================================================================
# scan_stitch.tcl          top-level scan chains by clock and location
# ============================================================================
# The clk flops are cut into vertical strips of equal count, one a chain.
# Each chain runs north along the west half of its strip and back south
# along the east half, so both ends lie near the scan pins on the south
# edge. The aclk flops form one chain alike. Chains invert at every stage,
# since SDFH has only QN.

set block [ord::get_db_block]
set clk_chains $::env(TRF_SCAN_CLK_CHAINS)
set clk_first  $::env(TRF_SCAN_CLK_FIRST)
set aclk_port  $::env(TRF_SCAN_ACLK_PORT)
set chain_max  $::env(SCAN_CHAIN_MAX)

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------
# A flop's clock is traced back through clock gates, buffers and inverters
# to its port.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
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
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set pin CLK
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set pin A
        } else {
            error "scan_stitch: clock net [$net getName] is driven by $master"
        }
        set net [[$driver findITerm $pin] getNet]
    }
    error "scan_stitch: clock of [$net getName] is more than 16 cells deep"
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                          [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach clock [dict keys $flops] {
    if {$clock ni {clk aclk}} {
        error "scan_stitch: [llength [dict get $flops $clock]] flops on clock $clock"
    }
}
foreach clock {clk aclk} {
    if {![dict exists $flops $clock]} {
        error "scan_stitch: no flop on $clock"
    }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# A flop that takes its D from a flop of the other clock is the first stage
# of a crossing, and no chain may end on it.
proc data_source {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc crossing_first_stage {flop own_clock clock_of} {
    set source [data_source [[$flop findITerm D] getNet]]
    if {$source eq "" || ![dict exists $clock_of [$source getName]]} {
        return 0
    }
    expr {[dict get $clock_of [$source getName]] ne $own_clock}
}

set clock_of {}
dict for {clock entries} $flops {
    foreach entry $entries {
        dict set clock_of [[lindex $entry 0] getName] $clock
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
proc serpentine {strip} {
    set by_x  [lsort -integer -index 1 $strip]
    set half  [expr {[llength $by_x] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $north $south] { lindex $entry 0 }
}

proc strips {entries count limit} {
    set total [llength $entries]
    if {$total < $count} {
        error "scan_stitch: $total flops for $count chains"
    }
    set size [expr {($total + $count - 1) / $count}]
    if {$size > $limit} {
        error "scan_stitch: $total flops need more than $limit a chain"
    }
    set by_x [lsort -integer -index 1 $entries]
    set result {}
    for {set k 0} {$k < $count} {incr k} {
        lappend result [serpentine [lrange $by_x [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]]
    }
    return $result
}

proc safe_end {chain clock clock_of} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![crossing_first_stage [lindex $chain $i] $clock $clock_of]} {
            break
        }
    }
    if {$i < 0} {
        error "scan_stitch: every flop of a $clock chain is a crossing's first stage"
    }
    set last [lindex $chain $i]
    concat [lreplace $chain $i $i] [list $last]
}

set chains {}
set k 0
foreach chain [strips [dict get $flops clk] $clk_chains $chain_max] {
    lappend chains [expr {$clk_first + $k}] clk [safe_end $chain clk $clock_of]
    incr k
}
foreach chain [strips [dict get $flops aclk] 1 $chain_max] {
    lappend chains $aclk_port aclk [safe_end $chain aclk $clock_of]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties the top's scan outputs low. The tie cell goes with its net
# once the port is moved to the chain.
proc release_port {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set old_net [$port getNet]
    if {$old_net eq "NULL"} {
        return
    }
    $port disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach driver $drivers {
            set others 0
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} {
                    incr others
                }
            }
            if {!$others && [string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old_net
    }
}

set report {}
foreach {port clock chain} $chains {
    set previous [port_net $block "scan_in\[$port\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    release_port $block "scan_out\[$port\]"
    [$block findBTerm "scan_out\[$port\]"] connect $previous

    lappend report [format "chain %2d  %-4s  flops %4d  first %s  last %s" $port $clock \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
puts [format "scan_stitch: %d clk flops in %d chains, %d aclk flops in one" \
    [llength [dict get $flops clk]] $clk_chains [llength [dict get $flops aclk]]]
