# ============================================================================
# scan_swap.tcl            swap the flops for their scan twins
# ============================================================================
# DFFHQNxN becomes SDFHxN of the same flavour, with SE on scan_en and SI
# left open for the stitch after global placement. The masters differ in
# their pins, so each flop is replaced by a new instance of the same name.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin of $master_name"
    }

    # Nets of the flop
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "scan_swap: $name/$pin is not connected"
        }
        dict set nets $pin $net
    }

    # Replace
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "scan_swap: $left flops have no scan twin"
}
puts "scan_swap: $swapped flops swapped to SDFH"
