# ============================================================================
# scan_stitch.tcl          scan chains stitched by location
# ============================================================================
# Chain k serves the k-th horizontal strip of flops from the south, with
# equal counts. It runs west along the strip's lower half and back east
# along its upper half, so that both ends lie near the pins on the east
# edge. Chains invert at every stage, since SDFH has only QN.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)

# ----------------------------------------------------------------------------
# Flops and their places
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
set per_chain  [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$per_chain > $chain_limit} {
    error "scan_stitch: $flop_count flops need more than $chain_limit a chain"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
set by_height [lsort -integer -index 2 $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set strip [lrange $by_height [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $lower $upper] { lindex $entry 0 }]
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

# The RTL ties the scan outputs low. Cells left without a load once the
# ports are moved are removed, until none is left. Spare cells and revision
# ties have no load by design and are kept by their dont_touch.
proc remove_unloaded {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![string match CORE* [$master getType]] || [$inst isDoNotTouch]} {
                continue
            }
            set outputs 0
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
            if {$outputs > 0 && $loads == 0} {
                odb::dbInst_destroy $inst
                set removed 1
            }
        }
    }
}

set report {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set previous [port_net $block "scan_in\[$k\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$out_port eq "NULL"} {
        error "scan_stitch: no port scan_out\[$k\]"
    }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    # A port that switches gets a buffer of its own, since the last flop's
    # output also feeds its functional loads.
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$k"]
    set port_net [odb::dbNet_create $block "scan_out_net_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    lassign [$last getLocation] last_x last_y
    $buffer setLocation $last_x $last_y
    $buffer setPlacementStatus PLACED

    lappend report [format "chain %d  flops %4d  first %s  last %s" $k [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
remove_unloaded $block

# The port buffers are new cells, so the supply rules are applied again.
global_connect

set report_file $::env(REPORTS_DIR)/scan_chains.txt
set channel [open $report_file w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
puts "scan_stitch: $flop_count flops in $chain_count chains"
