# ============================================================================
# power_clock_pins.tcl     clock-pin and data power of registers and SRAMs
# ============================================================================

proc cannot_run {reason} {
    puts "power_clock_pins: FAIL, cannot run: $reason"
    exit 2
}

foreach name {TRACE_SIGNOFF TRACE_PLATFORM TRACE_LEFS TRACE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
set signoff  $::env(TRACE_SIGNOFF)
set platform $::env(TRACE_PLATFORM)
set out      $::env(TRACE_OUT)

set def      $signoff/layout/final.def
set spef     $signoff/parasitics/SS.spef
set ports    $signoff/power/ports.sdc
set activity $signoff/activity/activity.tcl
foreach file [list $def $spef $ports $activity {*}$::env(TRACE_LEFS)] {
    if {![file exists $file]} { cannot_run "no $file" }
}

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
# The SRAM and partition models are the copies that the power run read,
# because the SRAM copies carry a combinational read arc.
set libraries {}
foreach threshold {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform/asap7sc7p5t_${family}_${threshold}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { cannot_run "$family $threshold SS library: [llength $found] files" }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries {*}[lsort [glob -nocomplain $signoff/power/macro*.lib]]

suppress_message STA 1212
foreach library $libraries { read_liberty $library }

# ----------------------------------------------------------------------------
# Layout, parasitics and workload activity
# ----------------------------------------------------------------------------
# The layout's export wrote final.odb in an older schema than this tool
# reads, so its DEF from the same export is read over the kit's LEFs.
foreach lef $::env(TRACE_LEFS) { read_lef $lef }
read_def $def

# Pin names in the SPEF are read as they stand, so only its default divider
# is taken.
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if {$divider ne "/"} { cannot_run "$spef has divider $divider" }
read_spef $spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# The workload file holds transitions per second and the duty of every pin
# and port, under names with dots for the hierarchy and no escapes.
set workload [dict create]
set handle [open $activity]
while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set workload [string map {\\ {}} $name] [list $density $duty]
    }
}
close $handle
if {![dict size $workload]} { cannot_run "no activity in $activity" }

proc workload_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

set annotated_pins 0
foreach {kind objects} [list -pins [get_pins -hierarchical *] -input_ports [get_ports *]] {
    foreach object $objects {
        set name [workload_name $object]
        if {![dict exists $workload $name]} continue
        lassign [dict get $workload $name] density duty
        set_power_activity $kind $object -density [expr {$density * 1e-9}] -duty $duty
        incr annotated_pins
    }
}

# ----------------------------------------------------------------------------
# Registers and SRAMs
# ----------------------------------------------------------------------------
set targets {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell]} {
        lappend targets [list $inst CLK]
    } elseif {[string match fakeram7_* $cell]} {
        lappend targets [list $inst clk]
    }
}
if {![llength $targets]} { cannot_run "no registers or SRAMs in $def" }

proc instance_figures {inst} {
    return [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
}

set annotated [dict create]
foreach target $targets {
    lassign $target inst clock_pin
    dict set annotated [get_full_name $inst] [instance_figures $inst]
}

# Every other pin keeps its duty, so the state conditions of the clock
# pin tables weigh as before and only the toggling is removed.
set quiet 0
foreach target $targets {
    lassign $target inst clock_pin
    set clocks 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq $clock_pin} {
            incr clocks
            continue
        }
        set name [workload_name $pin]
        if {![dict exists $workload $name]} { cannot_run "no activity for $name" }
        set_power_activity -pins $pin -density 0 -duty [lindex [dict get $workload $name] 1]
        incr quiet
    }
    if {$clocks != 1} { cannot_run "[get_full_name $inst]: $clocks connected $clock_pin pins" }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $out w]
puts $table [join {instance cell internal_w switching_w leakage_w clock_internal_w clock_switching_w clock_leakage_w} \t]
foreach target $targets {
    set inst [lindex $target 0]
    set name [get_full_name $inst]
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
                           {*}[dict get $annotated $name] {*}[instance_figures $inst]] \t]
}
close $table
puts "power_clock_pins: $annotated_pins pins and ports annotated, [llength $targets] instances, $quiet pins held still, wrote $out"
