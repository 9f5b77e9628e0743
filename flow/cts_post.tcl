# ============================================================================
# cts_post.tcl             constraints against the tree, then repair
# ============================================================================
# The SRAMs stay on the register tree, where the tree builder balances
# them with the flops (run bank 04 of the run table).

# Scan chains by clock leaf
set scan_reorder_ports {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    lappend scan_reorder_ports $k
}
source [file join [file dirname [info script]] scan_reorder.tcl]

# Tree nets that reach far, sized up
# The spare flops of the islands sit on the ungated tree, away from the
# other registers, and the tree builder hangs each on a leaf of its own. A
# BUFx6f drove five such leaves over 158 um of routed wire, up to 74 um
# from it, and its far leaves read 105.5 ps of slew at SS (run bank 12),
# where the gated nets of the same reach, driven by BUFx24, stay under
# 85 ps. Every buffer of the tree that drives only other tree cells with one
# more than CTS_FAR_SPAN um away takes the BUFx24.
set far_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set far_dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set far_sized  {}
foreach net [[ord::get_db_block] getNets] {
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
    if {$only_tree && $span > $::env(CTS_FAR_SPAN) * $far_dbu && [$inst getMaster] ne $far_master} {
        lappend far_sized "[$inst getName] [[$inst getMaster] getName] [format %.1f [expr {double($span) / $far_dbu}]] um"
        $inst swapMaster $far_master
    }
}
puts "cts_post: [llength $far_sized] far-reaching tree buffers sized up: [join $far_sized {; }]"

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the source SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reordered chains can leave a scan wire over its slew limit.
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
