# ============================================================================
# edit.tcl                 three chains joined, a bad scan case
# ============================================================================
# Chain 0 runs on through chains 1 and 2 to scan_out[0], and scan_in[1] and
# scan_in[2] feed their scan outputs directly.

set block [ord::get_db_block]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_long_chain: no net on $name"
    }
    return [$bterm getNet]
}

# Scan input pin that a chain's scan_in port feeds
proc chain_head {block k} {
    foreach iterm [[port_net $block "scan_in\[$k\]"] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    error "scan_long_chain: scan_in\[$k\] feeds no scan input"
}

# Input pin of the buffer that drives a chain's scan_out port
proc chain_tail {block k} {
    foreach iterm [[port_net $block "scan_out\[$k\]"] getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL"} {
                return $input
            }
        }
    }
    error "scan_long_chain: scan_out\[$k\] has no buffer"
}

set tails {}
set heads {}
foreach k {0 1 2} {
    lappend tails [chain_tail $block $k]
    lappend heads [chain_head $block $k]
}
set ends [lmap tail $tails { $tail getNet }]
set inputs [lmap k {0 1 2} { port_net $block "scan_in\[$k\]" }]

foreach iterm [concat $tails [lrange $heads 1 2]] {
    $iterm disconnect
}
[lindex $heads 1] connect [lindex $ends 0]
[lindex $heads 2] connect [lindex $ends 1]
[lindex $tails 0] connect [lindex $ends 2]
[lindex $tails 1] connect [lindex $inputs 1]
[lindex $tails 2] connect [lindex $inputs 2]
