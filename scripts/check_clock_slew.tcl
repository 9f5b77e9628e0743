# ============================================================================
# check_clock_slew.tcl     clock tree slew at one corner and mode
# ============================================================================
# openroad -no_init -exit scripts/check_clock_slew.tcl, with
#   CLOCK_SLEW_DEF     routed DEF          CLOCK_SLEW_SPEF   its parasitics
#   CLOCK_SLEW_SDC     constraints         CLOCK_SLEW_CORNER SS, TT or FF
#   CLOCK_SLEW_LIMIT   limit in ps         SIGNOFF_MODE      func or shift
#   CLOCK_SLEW_LEFS    further abstracts   CLOCK_SLEW_LIBS   their timing views
# Prints the worst slew at every pin of the clock network and ends with
# "check_clock_slew: pass" only when none is over the limit.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CLOCK_SLEW_CORNER)
set limit    $::env(CLOCK_SLEW_LIMIT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_64x21.lef
if {[info exists ::env(CLOCK_SLEW_LEFS)]} {
    foreach lef $::env(CLOCK_SLEW_LEFS) {
        read_lef $lef
    }
}

set stamp [dict get {SS SS_nldm TT TT_nldm FF FF_nldm} $corner]
foreach flavour {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${stamp}_2*.lib*] {
        # The FF SIMPLE library exists in two releases; the older one is the kit's.
        if {[string match *250407* $lib]} {
            continue
        }
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
if {[info exists ::env(CLOCK_SLEW_LIBS)]} {
    foreach lib $::env(CLOCK_SLEW_LIBS) {
        read_liberty $lib
    }
}

read_def $::env(CLOCK_SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
read_spef $::env(CLOCK_SLEW_SPEF)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slew at every clock network pin
# ----------------------------------------------------------------------------
# The network is traced from each clock port through buffers, inverters and
# clock gates, so the tree's own pins count as well as the sinks'.
set pins {}
set visited {}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {[llength $net] != 1} {
            puts "check_clock_slew: no net named after the clock port [get_full_name $source]"
            exit 1
        }
        lappend nets $net
    }
}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
        continue
    }
    dict set visited $name 1
    foreach pin [get_pins -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        # Only the clock input of a gate carries the clock on.
        if {[string match ICG* $master]} {
            if {[get_property $pin name] ne "CLK"} {
                continue
            }
        } elseif {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend pins $output
            lappend nets [get_nets -of_objects $output]
        }
    }
}
if {[llength $pins] == 0} {
    puts "check_clock_slew: no clock network pin found"
    exit 1
}

set over {}
set untimed 0
set worst 0.0
set worst_pin ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        incr untimed
        continue
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
}

puts [format "check_clock_slew: %s %s: %d pins, worst %.1f ps at %s, limit %.1f ps, %d untimed" \
    $corner $::env(SIGNOFF_MODE) [llength $pins] $worst $worst_pin $limit $untimed]
foreach line [lrange $over 0 19] {
    puts "check_clock_slew: FAIL $line"
}
# Every clock pin must carry a slew in func, the mode that judges the
# tree's reach. Shift reports its untimed pins only.
if {$::env(SIGNOFF_MODE) eq "func" && $untimed > 0} {
    puts "check_clock_slew: FAIL $untimed clock pins have no slew in func"
    exit 1
}
if {[llength $over] > 0 || $worst == 0.0} {
    puts "check_clock_slew: [llength $over] pins over the limit"
    exit 1
}
puts "check_clock_slew: pass"
