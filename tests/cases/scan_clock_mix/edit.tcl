# ============================================================================
# edit.tcl                 aclk flop in a clk chain, a bad scan case
# ============================================================================
# The first flop of the aclk chain (80) is moved behind the first flop of
# clk chain 64.

set block [ord::get_db_block]

# Scan input that a net feeds, directly or through buffers
proc scan_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $iterm
        } elseif {[regexp {^(BUF|HB)} [$master getName]] && [$iterm isInputSignal]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL" && ![catch {scan_load [$output getNet]} load]} {
                lappend loads $load
            }
        }
    }
    if {[llength $loads] != 1} {
        error "scan_clock_mix: [llength $loads] scan inputs on [$net getName]"
    }
    return [lindex $loads 0]
}

set aclk_input [[$block findBTerm "scan_in\[80\]"] getNet]
set clk_input  [[$block findBTerm "scan_in\[64\]"] getNet]

# Out of chain 80
set moved       [[scan_load $aclk_input] getInst]
set moved_out   [[$moved findITerm QN] getNet]
set moved_input [[$moved findITerm SI] getNet]
set moved_next  [scan_load $moved_out]
$moved_next disconnect
$moved_next connect $moved_input

# Into chain 64
set first       [[scan_load $clk_input] getInst]
set first_out   [[$first findITerm QN] getNet]
set first_next  [scan_load $first_out]
$first_next disconnect
$first_next connect $moved_out
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $first_out
