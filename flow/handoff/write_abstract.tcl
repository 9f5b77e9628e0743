# ============================================================================
# write_abstract.tcl       LEF abstract and netlist of the top
# ============================================================================
# The partitions are macros of the layout, so the netlist holds them as
# black boxes.

set out $::env(HANDOFF_DIR)

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(HANDOFF_BANK_VIEWS)/trf_bank_SS.lib] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

write_abstract_lef -bloat_occupied_layers $out/trf.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/trf.v

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------
# The abstract blocks the whole of every layer that the layout uses, M7
# included, while the core's buses cross the block on the reserved M7
# tracks. The whole-die M7 blockage is therefore replaced by strips that
# leave each reserved track open up to the wires on the free tracks beside
# it, which are of minimum width.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [[[ord::get_db] getTech] findLayer M7]

set tracks [[$block findTrackGrid $m7] getGridX]
set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set gap    [expr {$pitch - [$m7 getWidth] / 2}]

set strips {}
set left   [$die xMin]
set open   0
for {set i $::env(TRF_M7_RESERVED_PHASE)} {$i < [llength $tracks]} {incr i 3} {
    set x [lindex $tracks $i]
    if {$x - $gap > $left} {
        lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] \
            [expr {[$die yMin] / double($dbu)}] [expr {($x - $gap) / double($dbu)}] \
            [expr {[$die yMax] / double($dbu)}]]
    }
    set left [expr {$x + $gap}]
    incr open
}
if {$left < [$die xMax]} {
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
        [expr {[$die yMax] / double($dbu)}]]
}

set channel [open $out/trf.lef]
set text    [read $channel]
close $channel
set whole [format {(\n    LAYER M7 ;\n)     RECT  0 0 %s %s ;\n} \
    [string map {. \\.} [expr {[$die xMax] / double($dbu)}]] \
    [string map {. \\.} [expr {[$die yMax] / double($dbu)}]]]
if {[regsub -all $whole $text "\\1[join $strips \n]\n" text] != 1} {
    error "write_abstract: no single whole-die M7 blockage in $out/trf.lef"
}
set channel [open $out/trf.lef w]
puts -nonewline $channel $text
close $channel
puts [format "handoff: abstract M7 %d tracks open in %d strips" $open [llength $strips]]
puts "handoff: abstract done"
