# ============================================================================
# bank_macro_overlap.tcl   check SRAM moved onto a data SRAM
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { set data_sram $inst }
        fakeram7_64x21  { set check_sram $inst }
    }
}
set box [$data_sram getBBox]
$check_sram setPlacementStatus PLACED
$check_sram setLocation [expr {[$box xMin] + 1000}] [expr {[$box yMin] + 1000}]
$check_sram setPlacementStatus FIRM
