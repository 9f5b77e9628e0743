# ============================================================================
# io_constraints.tcl       pin bands on the spine edge
# ============================================================================
# All signal pins lie on the east edge. The returned row takes the south
# band, next to the SRAMs' read outputs, and the write row the north band.
# Each data band interleaves bit i with bit 256 + i, so that a pin stands
# level with the same bit of both data SRAMs. The placer keeps a group on
# one layer, so each band goes in ordered groups of 64 pins, of which five
# fit on M4 and four on M6 at two tracks apart.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_y [expr {[$die yMin] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

set south_top  [expr {$die_y + 0.45 * $die_h}]
set north_base [expr {$die_y + 0.55 * $die_h}]
set die_top    [expr {$die_y + $die_h}]

proc interleaved {bus} {
    set names {}
    for {set i 0} {$i < 256} {incr i} {
        lappend names "${bus}\[$i\]" "${bus}\[[expr {$i + 256}]\]"
    }
    return $names
}

set read_pins  [interleaved rd_data]
set write_pins [interleaved req_wr_data]

set control_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match {rd_data\[*} $name] || [string match {req_wr_data\[*} $name]} {
        continue
    }
    lappend control_pins $name
}
set control_pins [lsort -dictionary $control_pins]

proc ordered_groups {names} {
    for {set first 0} {$first < [llength $names]} {incr first 64} {
        set_io_pin_constraint -pin_names [lrange $names $first [expr {$first + 63}]] -group -order
    }
}

set_io_pin_constraint -pin_names $read_pins -region [format "right:%.2f-%.2f" $die_y $south_top]
ordered_groups $read_pins

set_io_pin_constraint -pin_names $control_pins -region [format "right:%.2f-%.2f" $south_top $north_base]

set_io_pin_constraint -pin_names $write_pins -region [format "right:%.2f-%.2f" $north_base $die_top]
ordered_groups $write_pins
