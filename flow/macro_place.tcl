# ============================================================================
# macro_place.tcl          SRAM placement of the bank partition
# ============================================================================
# The two data SRAMs stand flush with the core's west and south edges, pin
# edges facing each other across the ECC column. The check SRAM closes the
# column's south end, so the column opens north into the logic rows.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

set column_width 40.0

# Find the SRAMs by master
set data_srams  {}
set check_srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend data_srams $inst }
        fakeram7_64x21  { lappend check_srams $inst }
    }
}
if {[llength $data_srams] != 2 || [llength $check_srams] != 1} {
    error "macro_place: expected two fakeram7_64x256 and one fakeram7_64x21,\
           found [llength $data_srams] and [llength $check_srams]"
}
set data_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_srams]
lassign $data_srams west_sram east_sram
set check_sram [lindex $check_srams 0]

set data_width  [expr {[[$west_sram getMaster] getWidth] / double($dbu)}]
set check_width [expr {[[$check_sram getMaster] getWidth] / double($dbu)}]

# Data SRAMs
# The pins lie on the master's west edge, so the west SRAM is mirrored.
place_macro -macro_name [$west_sram getName] \
    -location [list $core_x $core_y] -orientation MY
place_macro -macro_name [$east_sram getName] \
    -location [list [expr {$core_x + $data_width + $column_width}] $core_y] \
    -orientation R0

# Check SRAM
# Centred in the column with its pins facing east, towards the spine and
# the input register that drives its address.
set check_x [expr {$core_x + $data_width + ($column_width - $check_width) / 2.0}]
place_macro -macro_name [$check_sram getName] \
    -location [list $check_x $core_y] -orientation MY

foreach inst [list $west_sram $east_sram $check_sram] {
    set box [$inst getBBox]
    puts [format "macro_place: %-24s %-16s %s at %.3f %.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
