# ============================================================================
# check_placed.tcl         stop rules for a placed stage
# ============================================================================
# The result goes to BANK_CHECK_REPORT, whose last line reads
# "check_placed: pass" only when every rule held. A crash leaves no such
# line, so the caller fails then too.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BANK_CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(BANK_CHECK_REPORT) w]
set failures 0

proc fail {text} {
    global report failures
    puts $report "FAIL $text"
    puts "check_placed: FAIL $text"
    incr failures
}

# A bad case from the tests edits the design before the rules are applied.
if {[info exists ::env(BANK_CHECK_EDIT)] && $::env(BANK_CHECK_EDIT) ne ""} {
    source $::env(BANK_CHECK_EDIT)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read from the source, not the flow's written copy, which holds only the
# objects that were found.
with_output_to_variable sdc_log {
    read_sdc $::env(BANK_CHECK_SDC)
}
foreach line [split $sdc_log \n] {
    if {[string match -nocase {*not found*} $line]} {
        fail "constraint matches nothing: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Before the stitch every scan data pin is open, so endpoints are judged
# from global placement on.
if {$::env(BANK_CHECK_ENDPOINTS)} {
    # The first timing update prints the libraries' own notes; keep them out.
    with_output_to_variable library_log {
        report_worst_slack -max
    }
    with_output_to_variable setup_log {
        check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
    }
    foreach line [split $setup_log \n] {
        if {[string trim $line] ne ""} {
            fail "check_setup: $line"
        }
    }
}
if {[llength [all_registers -edge_triggered]] == 0} {
    fail "no clocked register"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] == 0} {
    fail "no macro found"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] further supply pins are open"
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        fail "supply $supply has no pin"
    } elseif {[llength [$net getSWires]] == 0} {
        fail "supply $supply has no grid"
    }
}

# The grid's own connectivity needs cells on their rows, so it is judged on
# the floorplan, where only taps and macros are placed.
if {[info exists ::env(BANK_CHECK_GRID)] && $::env(BANK_CHECK_GRID)} {
    foreach supply {VDD VSS} {
        if {[catch {check_power_grid -net $supply} message]} {
            fail "grid of $supply: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures == 0} {
    puts $report "check_placed: pass"
    puts "check_placed: pass"
} else {
    puts $report "check_placed: $failures failures"
}
close $report
