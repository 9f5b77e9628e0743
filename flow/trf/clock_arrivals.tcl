# ============================================================================
# clock_arrivals.tcl       clk arrivals below each tap of the trunk
# ============================================================================

namespace eval trf_clock {}

# Arrival of a rising clock edge at a pin, midway between early and late, ps
proc trf_clock::arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((a?clk) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "trf_clock: no clock arrival at [get_full_name $pin]"
}

# Register clock pins below each band tap and the aclk tap, traced through the tree's
# buffers and the clock gates: {tap {{pin gated} ...}}
proc trf_clock::registers {} {
    variable cache
    if {[info exists cache]} {
        return $cache
    }
    set cache {}
    set block [ord::get_db_block]
    foreach tap [$block getInsts] {
        set tap_name [$tap getName]
        if {![string match clk_tap_band_* $tap_name] && $tap_name ne "aclk_tap"} continue
        set queue [list [list [[$tap findITerm Y] getNet] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net gated
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    lappend queue [list [[$inst findITerm Y] getNet] $gated]
                } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                    lappend queue [list [[$inst findITerm GCLK] getNet] 1]
                } elseif {$pin eq "CLK"} {
                    dict lappend cache $tap_name [list [get_pins [$inst getName]/CLK] $gated]
                }
            }
        }
    }
    return $cache
}

# Partition clock insertion at a pin slew from its timing view: midway
# between the min and max clock tree paths of a rising edge, ps
proc trf_clock::view_insertion {lib slew} {
    variable views
    if {![info exists views] || ![dict exists $views $lib]} {
        dict set views $lib [trf_clock::view_paths $lib]
    }
    set insertion {}
    dict for {kind table} [dict get $views $lib] {
        lassign $table index values
        set last [expr {[llength $index] - 2}]
        for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
        set x0 [lindex $index $i]
        set x1 [lindex $index [expr {$i + 1}]]
        set y0 [lindex $values $i]
        set y1 [lindex $values [expr {$i + 1}]]
        lappend insertion [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return [trf_clock::mean $insertion]
}

# Index and values of the view's min and max clock tree paths
proc trf_clock::view_paths {lib} {
    set channel [open $lib]
    set templates {}
    set paths {}
    set kind ""
    set template ""
    while {[gets $channel line] >= 0} {
        if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
            set table $name
        } elseif {[regexp {index_1\("([^"]*)"\)} $line -> index] && [info exists table]} {
            dict set templates $table [split $index ,]
            unset table
        } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
            set template ""
        } elseif {$kind ne "" && [regexp {cell_rise\((\w+)\)} $line -> template]} {
        } elseif {$kind ne "" && $template ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
            dict set paths $kind [list [dict get $templates $template] [split $values ,]]
            set kind ""
        }
    }
    close $channel
    if {[dict size $paths] != 2} {
        error "trf_clock: no clock tree paths in $lib"
    }
    return $paths
}

proc trf_clock::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean register arrival below every tap at one corner, the partitions'
# from their pins and the insertion of the corner's view: {tap mean}
proc trf_clock::groups {corner lib {channel ""}} {
    set result {}
    foreach inst [get_cells -filter "ref_name == trf_bank"] {
        set name [get_full_name $inst]
        set pin [get_pins $name/clk]
        set pin_arrival [trf_clock::arrival $pin $corner]
        set insertion [trf_clock::view_insertion $lib [get_property $pin slew_max]]
        dict set result clk_tap_$name [expr {$pin_arrival + $insertion}]
        if {$channel ne ""} {
            puts $channel [format "  %-4s %-24s   view insertion %5.1f   pin %7.1f  mean %7.1f" \
                $corner clk_tap_$name $insertion $pin_arrival [expr {$pin_arrival + $insertion}]]
        }
    }
    dict for {tap entries} [trf_clock::registers] {
        set all {}
        set by_kind {0 {} 1 {}}
        foreach entry $entries {
            lassign $entry pin gated
            set value [trf_clock::arrival $pin $corner]
            lappend all $value
            dict lappend by_kind $gated $value
        }
        set sorted [lsort -real $all]
        dict set result $tap [trf_clock::mean $all]
        if {$channel ne ""} {
            set kinds {}
            foreach gated {0 1} {
                set values [dict get $by_kind $gated]
                lappend kinds [expr {[llength $values] ? [format %7.1f [trf_clock::mean $values]] : "     --"}]
            }
            puts $channel [format "  %-4s %-24s %6d registers  %7.1f to %7.1f  mean %7.1f  ungated %s  gated %s" \
                $corner $tap [llength $all] [lindex $sorted 0] [lindex $sorted end] \
                [trf_clock::mean $all] {*}$kinds]
        }
    }
    return $result
}

# Arrival and slew at the input of every trunk, tap and delay cell
proc trf_clock::trunk {corner {channel stdout}} {
    foreach inst [lsort -dictionary [lmap cell [get_cells {clk_trunk_* clk_tap_* clk_delay_* aclk_trunk_* aclk_tap}] {get_full_name $cell}]] {
        set pin [get_pins $inst/A]
        puts $channel [format "  %-4s %-28s input %7.1f ps  slew %5.1f ps  %s" $corner $inst \
            [trf_clock::arrival $pin $corner] [get_property $pin slew_max] \
            [get_property [get_cells $inst] ref_name]]
    }
}

# Delay cells ahead of a tap's input, beside the tap
proc trf_clock::add_delay {tap count cell} {
    set block [ord::get_db_block]
    set input [get_pins $tap/A]
    set net [get_full_name [get_nets -of_objects $input]]
    unset_dont_touch $net
    unset_dont_touch $tap
    set location [[$block findInst $tap] getLocation]
    set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $input -location [list $x $y] \
            -buffer_name clk_delay_$tap -net_name clk_delay_${tap}_net]
        set_dont_touch [get_full_name $buffer]
    }
    set_dont_touch $net
    set_dont_touch $tap
}

# Delay cells ahead of every tap whose mean register arrival at SS lies
# more than half a step before the target, in up to four rounds. Each
# round retimes with the given command and refines the step from the
# shifts it measured. With floor set, the target is the latest tap's and
# the first round rounds down. Without it, the target is the mean of all
# the top's clk registers, and taps after it are left as they are.
proc trf_clock::balance {view cell step refresh floor} {
    set before [trf_clock::groups slow $view stdout]
    if {$floor} {
        set target [tcl::mathfunc::max {*}[dict values $before]]
    } else {
        set sum 0.0
        set count 0
        dict for {tap entries} [trf_clock::registers] {
            if {$tap eq "aclk_tap"} continue
            set sum [expr {$sum + [dict get $before $tap] * [llength $entries]}]
            incr count [llength $entries]
        }
        set target [expr {$sum / $count}]
    }
    set total 0
    for {set round 1} {$round <= 4} {incr round} {
        set added {}
        dict for {tap mean} $before {
            set rounding [expr {$floor && $round == 1 ? 0.0 : 0.5}]
            set count [expr {int(($target - $mean) / $step + $rounding)}]
            if {$count < 1} continue
            trf_clock::add_delay $tap $count $cell
            dict set added $tap $count
        }
        set cells [tcl::mathop::+ 0 {*}[dict values $added]]
        incr total $cells
        puts [format "clock_balance: round %d, target %.1f ps, step %.1f ps, %d delay cells at %d taps" \
            $round $target $step $cells [dict size $added]]
        if {![dict size $added]} {
            break
        }
        eval $refresh
        set after [trf_clock::groups slow $view]
        set shifts {}
        dict for {tap count} $added {
            lappend shifts [expr {([dict get $after $tap] - [dict get $before $tap]) / $count}]
        }
        set step [trf_clock::mean $shifts]
        set before $after
    }
    return $total
}

# Group means at SS and FF, then the trunk, into a report
proc trf_clock::report {file slow fast} {
    set report [open $file w]
    foreach {corner view} [list slow $slow fast $fast] {
        puts $report "Mean register arrival below each tap at $corner, ps"
        trf_clock::groups $corner $view $report
        puts $report ""
    }
    puts $report "Trunk, taps and delay cells"
    trf_clock::trunk slow $report
    trf_clock::trunk fast $report
    close $report
}
