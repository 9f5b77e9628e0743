# ============================================================================
# scan_reorder.tcl         scan chains reordered by clock leaf
# ============================================================================
# Chains are stitched by place before the tree exists. Neighbours on
# different leaves then see the derated tree below their common buffer,
# and most hold buffers of both levels went to scan inputs (about 1,000 in
# each partition and 2,900 in the top of run trf 21). Once the tree is
# built, each chain keeps its flops, its first net and its last flop, and
# visits its leaves one after another, in the order in which the chain
# first reached them, so that most shift paths share their clock up to
# the leaf. The caller sets scan_reorder_ports to the scan_in port
# numbers of the chains.

set block [ord::get_db_block]

# The next flop's scan input on a net, through repair buffers on the way
proc scan_load {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {$depth > 8} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
            lappend ::scan_reorder_buffers $inst
            return $found
        }
    }
    return ""
}

# Buffers passed on the old chains that lost every load
proc remove_unloaded_buffers {buffers} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set kept {}
        foreach inst $buffers {
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
        set buffers $kept
    }
    return $removed
}

set ::scan_reorder_buffers {}
set moved 0
set report {}
foreach port $scan_reorder_ports {
    set in_port [$block findBTerm "scan_in\[$port\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        error "scan_reorder: no net on scan_in\[$port\]"
    }

    # Chain as stitched
    set chain {}
    set net [$in_port getNet]
    while {[set iterm [scan_load $net 0]] ne ""} {
        if {$chain eq {}} {
            set first_net [$iterm getNet]
        }
        set flop [$iterm getInst]
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $chain] > 100000} {
            error "scan_reorder: chain $port does not end"
        }
    }
    if {[llength $chain] < 2} {
        error "scan_reorder: chain $port has [llength $chain] flops"
    }

    # Leaves in the order of the first visit, the last flop kept last
    set last [lindex $chain end]
    set leaves {}
    foreach flop [lrange $chain 0 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves] [list $last]]

    # Stitch again
    foreach flop $order {
        [$flop findITerm SI] disconnect
    }
    set previous $first_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set changed 0
    foreach old $chain new $order {
        if {$old ne $new} {
            incr changed
        }
    }
    incr moved $changed
    lappend report [format "chain %2d  flops %4d  leaves %3d  moved %4d" \
        $port [llength $order] [dict size $leaves] $changed]
}

set removed [remove_unloaded_buffers [lsort -unique $::scan_reorder_buffers]]
puts [join $report \n]
puts "scan_reorder: $moved flops moved in [llength $scan_reorder_ports] chains, $removed unloaded buffers removed"
