# ============================================================================
# hold_partition_pins.tcl  earliest arrival at the partitions' input pins
# ============================================================================

foreach library $::env(TRACE_LIBS) {
    read_liberty $library
}
# The sign-off layout database is of an older schema, so its DEF is read.
foreach lef $::env(TRACE_LEFS) {
    read_lef $lef
}
read_def $::env(TRACE_DEF)
read_sdc $::env(TRACE_SDC)
read_spef $::env(TRACE_FF_SPEF)
report_parasitic_annotation

# The functional mode holds scan_en low, which leaves its wires untimed. The
# constant is lifted so that its earliest arrival can be read as well.
unset_case_analysis [get_ports scan_en]

set out [open $::env(TRACE_OUT) w]

# ----------------------------------------------------------------------------
# Clock arrival at each partition
# ----------------------------------------------------------------------------
proc early_late {pin edge} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach line [split $text \n] {
        if {[regexp "\\((\\S+) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) f (\[-0-9.\]+|---):(\[-0-9.\]+|---)" \
                $line -> clock rise_early rise_late fall_early fall_late]} {
            if {$edge eq "clock"} {
                return [list $rise_early $rise_late]
            }
            set earliest $rise_early
            if {$fall_early ne "---" && $fall_early < $earliest} {
                set earliest $fall_early
            }
            return $earliest
        }
    }
    return NA
}

set banks [lsort [lmap cell [get_cells u_bank_*] {get_full_name $cell}]]
foreach bank $banks {
    puts $out [join [list clock $bank {*}[early_late [get_pins $bank/clk] clock]] \t]
}

# ----------------------------------------------------------------------------
# Earliest data arrival at every input pin
# ----------------------------------------------------------------------------
puts $out [join {pin arrival capture slack start points} \t]
foreach bank $banks {
    foreach pin [get_pins $bank/*] {
        set name [get_full_name $pin]
        set base [lindex [split $name /] end]
        if {[get_property $pin direction] ne "input" || $base eq "clk"} {
            continue
        }
        set ends [find_timing_paths -path_delay min -to $pin]
        if {![llength $ends]} {
            puts $out [join [list $name [early_late $pin data] NA NA NA {}] \t]
            continue
        }
        set end [lindex $ends 0]
        set steps {}
        foreach point [get_property $end points] {
            set point_pin [get_property $point pin]
            set cell [expr {[$point_pin is_top_level_port] ? "port" : [get_property [$point_pin instance] ref_name]}]
            lappend steps "[get_full_name $point_pin]@$cell@[format %.2f [get_property $point arrival]]"
        }
        puts $out [join [list $name \
            [format %.2f [expr {[$end data_arrival_time] * 1e12}]] \
            [format %.2f [expr {[$end target_clk_arrival] * 1e12}]] \
            [format %.2f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [join $steps " "]] \t]
    }
}
close $out
puts "hold_partition_pins: wrote $::env(TRACE_OUT)"
