# ============================================================================
# port_common.tcl          libraries and port-input path reports
# ============================================================================

namespace eval port_trace {
    variable nldm    $::env(PORT_PLATFORM)/lib/NLDM
    variable lef_dir $::env(PORT_PLATFORM)/lef
    variable out     [expr {[info exists ::env(PORT_OUT)] ? $::env(PORT_OUT) : "."}]
    variable paths   [expr {[info exists ::env(PORT_PATHS)] ? $::env(PORT_PATHS) : 60}]
    variable dates   {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The platform's lists in their own order: the slow corner reads SEQ ahead
# of SIMPLE, the fast one after it. A folder in seq stands in for the
# platform's SEQ files.
proc port_trace::libraries {code groups {seq ""}} {
    variable nldm
    variable dates
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group $groups {
            set name asap7sc7p5t_${group}_${vt}_${code}_nldm_[dict get $dates $group]
            if {$group eq "SEQ" && $seq ne ""} {
                lappend libs $seq/$name
            } else {
                lappend libs $nldm/$name
            }
        }
    }
    return $libs
}

# ----------------------------------------------------------------------------
# Layout from DEF
# ----------------------------------------------------------------------------
proc port_trace::read_layout {def bank_lef} {
    variable lef_dir
    foreach lef [list $lef_dir/asap7_tech_1x_201209.lef \
                     $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                     $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SRAM_1x_220121a.lef \
                     $lef_dir/fakeram7_64x256.lef $lef_dir/fakeram7_64x21.lef $bank_lef] {
        read_lef $lef
    }
    read_def $def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc port_trace::arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [format "%.4f %.4f %.4f" $early $late [expr {($early + $late) / 2.0}]]
    }
    return "-- -- --"
}

proc port_trace::middle {box} {
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]]
}

proc port_trace::report {scene references} {
    variable out
    variable paths
    file mkdir $out

    report_checks -path_delay max -from [all_inputs] -scenes $scene -group_path_count $paths \
        -endpoint_path_count 1 -fields {slew cap input_pins} -format full_clock_expanded \
        -digits 4 > $out/paths.rpt
    report_checks -path_delay max -from [all_inputs] -scenes $scene -group_path_count $paths \
        -endpoint_path_count 1 -fields {slew cap input_pins nets} -format full_clock_expanded \
        -digits 4 -no_line_splits > $out/paths_nets.rpt

    # Budget reference and clock arrivals
    set channel [open $out/clock.txt w]
    puts $channel "mean [format %.4f [mean_clock_arrival clk $scene]]"
    set pick [lindex [at_mean_arrival clk] end]
    puts $channel "pick [get_full_name $pick] [port_trace::arrival $pick $scene]"
    foreach name $references {
        set pin [get_pins $name]
        puts $channel "reference [get_full_name $pin] [port_trace::arrival $pin $scene]"
    }
    close $channel

    port_trace::places
}

# A database read from DEF keeps the escapes of bus brackets in names.
proc port_trace::find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "port_trace: no instance $name"
    }
    return $inst
}

# Places of the data path pins of every reported path, read back from the
# report, since the two timers differ in what their path objects hold
proc port_trace::places {} {
    variable out
    set block [ord::get_db_block]
    set input [open $out/paths.rpt]
    set channel [open $out/places.txt w]
    set endpoint ""
    set data 0
    while {[gets $input line] >= 0} {
        if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
            set data 0
        } elseif {[string match "*input external delay*" $line]} {
            set data 1
        } elseif {[string match "*data arrival time*" $line]} {
            set data 0
        } elseif {$data && [regexp {[v^] (\S+) \(} $line -> name]} {
            set cut [string last / $name]
            if {$cut < 0} {
                set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
            } else {
                set box [[port_trace::find_inst [string range $name 0 [expr {$cut - 1}]]] getBBox]
            }
            puts $channel "$endpoint $name [port_trace::middle $box]"
        }
    }
    close $input
    close $channel
}

# Cells of a port's combinational cone up to the registers, with places
proc port_trace::cone {port} {
    variable out
    set block [ord::get_db_block]
    set channel [open $out/cone_$port.txt w]
    set seen {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set master [[$inst getMaster] getName]
            set place [port_trace::middle [$inst getBBox]]
            if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $master]} {
                puts $channel "register $name $master [[$iterm getMTerm] getName] $place"
                continue
            }
            puts $channel "cell $name $master [[$iterm getMTerm] getName] $place"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    close $channel
}
