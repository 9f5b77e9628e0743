# ============================================================================
# io_constraints.tcl       pins of the top level from the pin order
# ============================================================================
# Every pin stands where the pin order given to the core puts it. The order
# was drawn by the pin placer inside the edge slices of the top-level flow
# document (section 2.4), and is held by this file since the placer's order
# moved with every placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc pins_named {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "io_constraints: no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

set die_x1 [expr {[$die xMax] / double($dbu)}]
set sizes  [dict create M4 {0.084 0.024} M5 {0.024 0.084} M6 {0.069 0.032}]
set listed {}
set channel [open $::env(TRF_PIN_ORDER)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match port,* $line]} {
        continue
    }
    lassign [split $line ,] port direction edge layer order offset
    switch $edge {
        west    { set location [list 0.0 $offset] }
        east    { set location [list $die_x1 $offset] }
        south   { set location [list $offset $die_y0] }
        north   { set location [list $offset $die_y1] }
        default { error "io_constraints: $port has no edge $edge" }
    }
    place_pin -pin_name $port -layer $layer -location $location \
        -pin_size [dict get $sizes $layer] -force_to_die_boundary
    lappend listed $port
}
close $channel

set unlisted {}
foreach name [pins_named $block *] {
    if {$name ni $listed} {
        lappend unlisted $name
    }
}
if {[llength $unlisted]} {
    error "io_constraints: [llength $unlisted] ports are not in the pin order, such as [lindex $unlisted 0]"
}
puts "io_constraints: [llength $listed] pins placed from the pin order"
