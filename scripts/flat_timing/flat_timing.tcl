# ============================================================================
# flat_timing.tcl          one mode and corner timed across the hierarchy
# ============================================================================
# FLAT_EDIT names a script sourced before the parasitics are read, as a bad
# case of tests/cases does. It may change the list spef_reads.

proc setting {name args} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "$name is not set"
}

set mode    [setting SIGNOFF_MODE]
set corner  [setting SIGNOFF_CORNER]
set session [setting FLAT_SESSION]
set started [clock seconds]

file mkdir $session
set summary [open $session/summary.tsv w]

proc record {args} {
    puts $::summary [join $args \t]
    flush $::summary
}

record session $mode $corner

if {[catch {

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set stamps   {SS SS_nldm FF FF_nldm}
set roles    {SS slow FF fast}
set platform [setting FLOW_HOME]/platforms/asap7
if {![dict exists $stamps $corner]} {
    error "no corner $corner, only SS and FF"
}
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]

foreach flavour {RVT LVT SLVT} {
    set libs {}
    foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_[dict get $stamps $corner]_2*.lib*]] {
        # The FF SIMPLE library comes in two releases, and the older one is
        # the kit's.
        if {[string match *_250407.* $lib]} {
            continue
        }
        lappend libs $lib
    }
    if {[llength $libs] != 5} {
        error "found [llength $libs] $flavour libraries at $corner, not five"
    }
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach memory {fakeram7_64x256 fakeram7_64x21} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
set top       [setting FLAT_TOP trf]
set partition [setting FLAT_PARTITION trf_bank]
set top_run   [setting FLAT_TOP_RUN]
set bank_run  [setting FLAT_BANK_RUN]

set netlists [list $top_run/layout/final.v]
if {$top ne $partition} {
    lappend netlists $bank_run/layout/final.v
}
foreach netlist $netlists {
    if {![file exists $netlist]} {
        error "no netlist $netlist"
    }
    read_verilog $netlist
    record input netlist $netlist [clock format [file mtime $netlist] -format %Y-%m-%dT%H:%M:%S]
}

# With no LEF read, a cell or module that nothing describes fails the link
# instead of becoming an empty box, so the partition is never a black box.
if {![link_design -no_black_boxes $top]} {
    error "$top does not link, a cell or module of the netlists has no view"
}

set instances {}
if {$top ne $partition} {
    foreach cell [get_cells -quiet -filter "ref_name == $partition" *] {
        lappend instances [get_full_name $cell]
    }
    if {![llength $instances]} {
        error "$top holds no instance of $partition"
    }
}
record design $top $partition {*}$instances

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef_reads [list $top $top_run/parasitics/$corner.spef]
foreach instance $instances {
    lappend spef_reads $instance $bank_run/parasitics/$corner.spef
}

set edit [setting FLAT_EDIT ""]
if {$edit ne ""} {
    source $edit
    record input edit $edit
}

foreach {path spef} $spef_reads {
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    if {$path eq $top} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    record input parasitics $path $spef
}

# Drivers listed without parasitics are counted only where the net has a
# load, because unused outputs and ports (a full adder's CON) are never
# extracted.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text]
if {[llength $counts] != 6} {
    error "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 1} {
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net] || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            continue
        }
    }
    lappend bare $name
}
set drivers [llength [get_pins -quiet -hierarchical -filter "direction == output && is_hierarchical == 0" *]]
incr drivers [llength [all_inputs]]
record parasitics $drivers [llength $bare] [lindex $counts 1] [lindex $counts 4] {*}[lrange $bare 0 4]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
foreach sdc [setting FLAT_SDC] {
    read_sdc $sdc
    record input constraints $sdc
}

# The SRAMs have a typical view only. The partition's constraints derate
# them by 10%, and the top's do not reach them, so the same is set here.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories

foreach sdc [setting FLAT_SDC_EXTRA ""] {
    read_sdc $sdc
    record input overlay $sdc
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side check} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        error "no $check path is timed"
    }
    set failing 0
    set total   0.0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    record slack $check [format %.2f [get_property $worst slack]] $failing [format %.1f $total] \
        [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2 > $session/$check.rpt
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is free in shift alone, where its tree to the scan enables and
# the clock gates' test enables of both levels must be timed.
if {$mode eq "shift"} {
    set scan_enable [get_ports scan_en]
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 10000000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            error "no $check path from scan_en is timed"
        }
        set worst [lindex $ends 0]
        record scan_en $check [format %.2f [get_property $worst slack]] [llength $ends] \
            [get_full_name [get_property $worst endpoint]]
        report_checks -from $scan_enable -path_delay $side -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 2 > $session/scan_en_$check.rpt
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
set port_registers {}
foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach cell [get_fanin -to [all_outputs] -only_cells] {
    set name [get_full_name $cell]
    if {$name ne "" && [get_property $cell is_sequential]} {
        dict set port_registers $name 1
    }
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Each sink counts midway between its early and late arrival, taken from the
# clock's rising edge, as the port budgets' mean is. Clock gates are no sinks.
with_output_to_variable text {
    report_clock_properties
}
set rise {}
foreach line [split $text \n] {
    if {[llength $line] == 4 && [string is double [lindex $line 1]]} {
        dict set rise [lindex $line 0] [lindex $line 2]
    }
}

set ports [open $session/ports.tsv w]
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    if {![dict exists $rise $clock_name]} {
        error "no waveform of $clock_name in report_clock_properties"
    }
    set head "($clock_name ^) r "
    array unset arrivals
    set unclocked {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} {
            continue
        }
        set kind registers
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            set kind srams
        }
        set name  [get_full_name $pin]
        set scope [lindex [split $name /] 0]
        if {$scope ni $instances} {
            set scope $top
        }

        with_output_to_variable text {
            report_arrival -digits 3 $pin
        }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            lappend unclocked $name
            continue
        }
        set arrival [expr {($early + $late) / 2.0 - [dict get $rise $clock_name]}]
        lappend arrivals($scope,$kind) $arrival
        if {$kind eq "registers"} {
            lappend arrivals(all,registers) $arrival
            if {[dict exists $port_registers [get_full_name $cell]]} {
                lappend arrivals(ports,registers) $arrival
                puts $ports [format "%s\t%.3f\t%s" $clock_name $arrival $name]
            }
        }
    }

    foreach scope [concat all ports $top $instances] {
        foreach kind {registers srams} {
            if {![info exists arrivals($scope,$kind)]} {
                continue
            }
            set values $arrivals($scope,$kind)
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            record arrival $clock_name $scope $kind [llength $values] \
                [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f $mean] \
                [format %.2f [tcl::mathfunc::max {*}$values]]
        }
    }
    set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    record clocking $clock_name [llength $unclocked] $falling {*}[lrange $unclocked 0 4]
}
close $ports

record seconds [expr {[clock seconds] - $started}]
record end

} message]} {
    record cannot [lindex [split $message \n] 0]
    close $summary
    puts "flat_timing $mode/$corner: cannot run: $message"
    exit 2
}

close $summary
puts "flat_timing $mode/$corner: session done in [expr {[clock seconds] - $started}] s"
