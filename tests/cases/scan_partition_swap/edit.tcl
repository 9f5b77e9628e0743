# ============================================================================
# edit.tcl                 partition chains swapped, a bad scan case
# ============================================================================
# Chains 0 and 1 of u_bank_0 trade their scan pins, so top chain 0 runs
# through partition chain 1 and still ends at scan_out[0].

set block [ord::get_db_block]
set bank  [$block findInst u_bank_0]
if {$bank eq "NULL"} {
    error "scan_partition_swap: no instance u_bank_0"
}

foreach pin {scan_in scan_out} {
    set first       [$bank findITerm "$pin\[0\]"]
    set second      [$bank findITerm "$pin\[1\]"]
    set first_net   [$first getNet]
    set second_net  [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
}
