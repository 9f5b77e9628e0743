# ============================================================================
# m7_reservation.tcl       M7 tracks kept for the core's buses
# ============================================================================
# Every third M7 track gets a routing blockage of the track's own width over
# the whole die height. Neighbours at one pitch keep the layer's minimum
# spacing to it, so the two free tracks between blockages stay usable.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [$tech findLayer M7]

set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
    error "m7_reservation: M7 has no tracks"
}
set tracks [$grid getGridX]
set half   [expr {[$m7 getWidth] / 2}]
set phase  $::env(TRF_M7_RESERVED_PHASE)

set reserved 0
for {set i $phase} {$i < [llength $tracks]} {incr i 3} {
    set x [lindex $tracks $i]
    odb::dbObstruction_create $block $m7 \
        [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
}
puts [format "m7_reservation: %d of %d M7 tracks blocked, from %.3f um in steps of %.3f um" \
    $reserved [llength $tracks] [expr {[lindex $tracks $phase] / double($dbu)}] \
    [expr {([lindex $tracks 3] - [lindex $tracks 0]) / double($dbu)}]]
