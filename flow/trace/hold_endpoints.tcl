# ============================================================================
# hold_endpoints.tcl       hold paths and clock arrivals at hold endpoints
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRACE_STAGE).odb $::env(TRACE_STAGE).sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
foreach {corner spef} $::env(TRACE_SPEF) {
    if {![file exists $spef]} {
        puts "hold_endpoints: FAIL, cannot run: no parasitics $spef"
        exit 2
    }
    read_spef -corner $corner $spef
}
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# The early and late arrival of the rising edge at a clock pin, in the fast
# scene. Hold checks launch on the early and capture on the late one.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
    foreach line [split $text \n] {
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $early $late]
        }
    }
    return {NA NA}
}

proc register_arrival {inst} {
    global arrival_of
    if {![info exists arrival_of($inst)]} {
        set pin [get_pins -quiet $inst/CLK]
        set arrival_of($inst) [expr {[llength $pin] ? [clock_arrival $pin] : {NA NA}}]
    }
    return $arrival_of($inst)
}

set out [open $::env(TRACE_OUT) w]
foreach clock [all_clocks] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
            continue
        }
        lassign [register_arrival [get_name $inst]] early late
        if {$early ne "NA"} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    puts $out [format "mean\t%s\t%.2f\t%d" [get_name $clock] [expr {$count ? $sum / $count : 0}] $count]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
puts $out [join {pin group slack arrival capture launch_early launch_late capture_early capture_late hold_time crpr hold_cells hold_count start first_arrival} \t]
set list [open $::env(TRACE_ENDPOINTS)]
gets $list
while {[gets $list line] >= 0} {
    lassign [split $line \t] pin_name group
    if {$group in {{scan SE} {output port}}} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        puts $out "$pin_name\t$group\tNA"
        continue
    }
    set ends [find_timing_paths -path_delay min -corner fast -to $pin]
    if {![llength $ends]} {
        puts $out "$pin_name\t$group\tNA"
        continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start [get_full_name [get_property $end startpoint]]
    set first [get_property [lindex $points 0] arrival]

    set hold_cells 0.0
    set hold_count 0
    set previous ""
    foreach point $points {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![$point_pin is_top_level_port]} {
            set inst [get_name [$point_pin instance]]
            if {[string match hold* $inst] && [get_property $point_pin direction] eq "output"} {
                set hold_cells [expr {$hold_cells + $arrival - $previous}]
                incr hold_count
            }
        }
        set previous $arrival
    }

    set launch {NA NA}
    if {[string match */* $start]} {
        set launch [register_arrival [file dirname $start]]
    }
    set capture [register_arrival [file dirname $pin_name]]
    puts $out [join [list $pin_name $group \
        [format %.2f [get_property $end slack]] \
        [format %.2f [expr {[$end data_arrival_time] * 1e12}]] \
        [format %.2f [expr {[$end target_clk_arrival] * 1e12}]] \
        {*}$launch {*}$capture \
        [format %.2f [expr {[$end margin] * 1e12}]] \
        [format %.2f [expr {[$end check_crpr] * 1e12}]] \
        [format %.2f $hold_cells] $hold_count $start [format %.2f $first]] \t]
}
close $list
close $out
puts "hold_endpoints: wrote $::env(TRACE_OUT)"
