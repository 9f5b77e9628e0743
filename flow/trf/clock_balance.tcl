# ============================================================================
# clock_balance.tcl        delay at each tap to the partitions' arrival
# ============================================================================
# Each band tap, and each partition tap with the partition's clock
# insertion from its view added, gets delay cells ahead of it until the mean arrival of
# its registers at SS lies within half a delay cell of the latest tap's as
# built. The first round rounds down, since a delay cell whose step is
# guessed high would push a tap past the target, and the later ones to the
# nearest step as measured.

source [file join [file dirname [info script]] clock_arrivals.tcl]

set view       $::env(TRF_BANK_SLOW)
set delay_cell $::env(TRF_DELAY_CELL)
set step       $::env(TRF_DELAY_STEP)
set block      [ord::get_db_block]

estimate_parasitics -placement
set before [trf_clock::groups slow $view stdout]
set target [tcl::mathfunc::max {*}[dict values $before]]
for {set round 1} {$round <= 4} {incr round} {
    set added {}
    dict for {tap mean} $before {
        set count [expr {int(($target - $mean) / $step + ($round > 1 ? 0.5 : 0.0))}]
        if {$count < 1} continue
        set input [get_pins $tap/A]
        set net [get_full_name [get_nets -of_objects $input]]
        unset_dont_touch $net
        unset_dont_touch $tap
        set location [[$block findInst $tap] getLocation]
        set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
        set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
        for {set cell 0} {$cell < $count} {incr cell} {
            set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $input -location [list $x $y] \
                -buffer_name clk_delay_$tap -net_name clk_delay_${tap}_net]
            set_dont_touch [get_full_name $buffer]
        }
        set_dont_touch $net
        set_dont_touch $tap
        dict set added $tap $count
    }
    puts [format "clock_balance: round %d, target %.1f ps, %d delay cells at %d taps" \
        $round $target [tcl::mathop::+ 0 {*}[dict values $added]] [dict size $added]]
    if {![dict size $added]} {
        break
    }

    # The cell's own delay as built refines the step for the next round.
    estimate_parasitics -placement
    set after [trf_clock::groups slow $view]
    set shifts {}
    dict for {tap count} $added {
        lappend shifts [expr {([dict get $after $tap] - [dict get $before $tap]) / $count}]
    }
    set step [trf_clock::mean $shifts]
    set before $after
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/clock_balance.txt w]
foreach {corner value} [list slow $view fast $::env(TRF_BANK_FAST)] {
    puts $report "Mean register arrival below each tap at $corner, ps"
    trf_clock::groups $corner $value $report
    puts $report ""
}
puts $report "Trunk, taps and delay cells"
trf_clock::trunk slow $report
trf_clock::trunk fast $report
close $report
