# ============================================================================
# report_b0_room.tcl       slack, room and skew for the B0 arbiter change
# ============================================================================

proc trf_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc trf_cannot_run {reason} {
    puts "report_b0_room: FAIL, cannot run: $reason"
    exit 2
}

set stage        [trf_setting TRF_STAGE 6_final]
set slack_limit  [trf_setting TRF_B0_SLACK_LIMIT 120]
set skew_limit   [trf_setting TRF_B0_SKEW_LIMIT 45]
set gates_needed [trf_setting TRF_B0_GATES 150]
set flops_needed [trf_setting TRF_B0_FLOPS 8]
set margin       [trf_setting TRF_B0_MARGIN 10]
set gate_master  [trf_setting TRF_B0_GATE NAND2x1_ASAP7_75t_R]
set flop_master  [trf_setting TRF_B0_FLOP SDFHx1_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
if {![file exists $::env(RESULTS_DIR)/$stage.odb]} {
    trf_cannot_run "no $::env(RESULTS_DIR)/$stage.odb"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# Before the tree the clocks stay ideal, and the skew reads zero.
set estimated 0
if {[trf_setting TRF_SPEF ""] ne "placement"} {
    set_propagated_clock [all_clocks]
}
if {[trf_setting TRF_SPEF ""] eq "placement"} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
    set estimated 1
} elseif {[info exists ::env(TRF_SPEF)] && $::env(TRF_SPEF) ne ""} {
    if {![file exists $::env(TRF_SPEF)]} {
        trf_cannot_run "no parasitics $::env(TRF_SPEF)"
    }
    read_spef -corner slow $::env(TRF_SPEF)
    set parasitics $::env(TRF_SPEF)
} else {
    if {![info exists ::env(RCX_RULES)] || ![file exists $::env(RCX_RULES)]} {
        trf_cannot_run "no parasitics given and no extraction rules"
    }
    set extracted [file join $::env(REPORTS_DIR) b0_room.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $extracted
    read_spef -corner slow $extracted
    set parasitics "extraction of $stage"
}

# A parasitics file of another layout leaves most drivers bare, and its
# slack would read optimistic.
set block [ord::get_db_block]
set bare  0
if {!$estimated} {
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
        trf_cannot_run "unread parasitics annotation report"
    }
    set nets [llength [$block getNets]]
    if {$bare > 0.01 * $nets} {
        trf_cannot_run "$bare of $nets nets without parasitics"
    }
}

puts "report_b0_room: $stage with $parasitics at the slow corner"
set worst [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
puts [format "design setup WNS %.1f ps at %s, %d drivers without parasitics" \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $bare]

# ----------------------------------------------------------------------------
# Arbiter loop
# ----------------------------------------------------------------------------
# Endpoints are the arbiter's registers and the generator registers that a
# grant loads. Startpoints are every register of the arbiter and the
# generators.
set arbiter   [get_cells -quiet {u_control.u_arbiter.*}]
set generator [get_cells -quiet {u_control.g_stream[*].u_generator.*}]
set loaded    {}
foreach field {active bank_row last row[*] pool_row[*] bank_select[*]} {
    lappend loaded {*}[get_cells -quiet "u_control.g_stream\[*\].u_generator.$field\$*"]
}
if {[llength $arbiter] == 0 || [llength $generator] == 0 || [llength $loaded] == 0} {
    trf_cannot_run "arbiter or generator registers not found"
}
set endpoints   [concat $arbiter $loaded]
set startpoints [concat $arbiter $generator]

# Synthesis left the grant's gates without names. They are found as the
# gates in the fan-in of both an arbiter register and a generator register
# that a grant loads, which leaves out the generators' row adders, whose sums
# the grant only selects.
proc trf_cone {cells} {
    set gates {}
    foreach cell [get_fanin -to [get_pins -of_objects $cells -filter "name == D"] \
                      -flat -only_cells -trace_arcs timing] {
        if {![get_property $cell is_sequential]} {
            dict set gates [get_full_name $cell] $cell
        }
    }
    return $gates
}

set arbiter_cone [trf_cone $arbiter]
set pointer_cone [trf_cone $loaded]
set grant_pins {}
set grant_gates 0
dict for {name cell} $arbiter_cone {
    if {[dict exists $pointer_cone $name]} {
        incr grant_gates
        lappend grant_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
}
if {![llength $grant_pins]} {
    trf_cannot_run "no gate shared by the arbiter and the generators"
}

proc trf_worst {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack \
                [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc trf_print_worst {label worst} {
    puts [format "  %-34s %.1f ps" $label [lindex $worst 0]]
    puts [format "  %-34s %s" "  from" [lindex $worst 1]]
    puts [format "  %-34s %s" "  to" [lindex $worst 2]]
}

set loop [trf_worst -from $startpoints -through $grant_pins -to $endpoints]
if {$loop eq ""} {
    trf_cannot_run "no timed path through the grant to the loop registers"
}
set loop_slack [lindex $loop 0]
set registers  [trf_worst -from $startpoints -to $endpoints]
set any        [trf_worst -through $grant_pins -to $endpoints]

puts "\nArbiter loop, setup at SS"
puts [format "  %-34s %d" "endpoint registers" [llength $endpoints]]
puts [format "  %-34s %d" "startpoint registers" [llength $startpoints]]
puts [format "  %-34s %d" "grant gates" $grant_gates]
trf_print_worst "worst slack through the grant" $loop
trf_print_worst "the same from any startpoint" $any
trf_print_worst "any path between the registers" $registers
set path_report [file join $::env(REPORTS_DIR) b0_room_path.txt]
report_checks -from $startpoints -through $grant_pins -to $endpoints -path_delay max \
    -corner slow -fields {fanout cap slew} -digits 1 > $path_report
puts "  worst path in $path_report"

# ----------------------------------------------------------------------------
# Room beside the arbiter
# ----------------------------------------------------------------------------
# The arbiter's cells are its registers and the gates of their fan-in.
set arbiter_cells [concat $arbiter [dict values $arbiter_cone]]

set dbu [$block getDbUnitsPerMicron]
set x_low  ""
foreach cell $arbiter_cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    if {$x_low eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    } else {
        set x_low  [expr {min($x_low,  [$box xMin])}]
        set y_low  [expr {min($y_low,  [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
}
set grow   [expr {round($margin * $dbu)}]
set core   [$block getCoreArea]
set x_low  [expr {max($x_low  - $grow, [$core xMin])}]
set y_low  [expr {max($y_low  - $grow, [$core yMin])}]
set x_high [expr {min($x_high + $grow, [$core xMax])}]
set y_high [expr {min($y_high + $grow, [$core yMax])}]

proc trf_overlap {box x_low y_low x_high y_high} {
    set width  [expr {min($x_high, [$box xMax]) - max($x_low, [$box xMin])}]
    set height [expr {min($y_high, [$box yMax]) - max($y_low, [$box yMin])}]
    if {$width <= 0 || $height <= 0} {
        return 0
    }
    return [expr {double($width) * $height}]
}

# site area of the rows in the box
set site_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
    set site  [$row getSite]
    set left  [expr {max($x_low,  [$box xMin])}]
    set right [expr {min($x_high, [$box xMax])}]
    if {$right <= $left} continue
    set sites [expr {($right - $left) / [$site getWidth]}]
    set site_area [expr {$site_area + double($sites) * [$site getWidth] * [$site getHeight]}]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set site_area [expr {$site_area - [trf_overlap [$blockage getBBox] $x_low $y_low $x_high $y_high]}]
}

# placed standard cells, fill and decap left out since they can be removed
set cell_area 0.0
set spare_area 0.0
set cells_in_box 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [trf_overlap [$inst getBBox] $x_low $y_low $x_high $y_high]
    if {$area == 0} continue
    if {[$master getType] eq "CORE_SPACER"} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells_in_box
}

set square    [expr {double($dbu) * $dbu}]
set gate      [[ord::get_db] findMaster $gate_master]
set flop      [[ord::get_db] findMaster $flop_master]
if {$gate eq "NULL" || $flop eq "NULL"} {
    trf_cannot_run "no master $gate_master or $flop_master"
}
set gate_area [expr {[$gate getWidth] * [$gate getHeight] / $square}]
set flop_area [expr {[$flop getWidth] * [$flop getHeight] / $square}]
set site_um2  [expr {$site_area / $square}]
set cell_um2  [expr {$cell_area / $square}]
set free_um2  [expr {$site_um2 - $cell_um2}]
set free_gates [expr {int(floor($free_um2 / $gate_area))}]
set need_um2  [expr {$gates_needed * $gate_area + $flops_needed * $flop_area}]
set need_gates [expr {int(ceil($need_um2 / $gate_area))}]

puts "\nRoom beside the arbiter"
puts [format "  %-34s %d registers, %d gates" "arbiter cells" [llength $arbiter] \
    [expr {[llength $arbiter_cells] - [llength $arbiter]}]]
puts [format "  %-34s (%.2f %.2f) (%.2f %.2f) um" "box, grown by $margin um" \
    [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
    [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}]]
puts [format "  %-34s %.1f um2" "site area" $site_um2]
puts [format "  %-34s %.1f um2, %d cells (%.1f%%)" "placed cells, no fill or decap" \
    $cell_um2 $cells_in_box [expr {$site_um2 > 0 ? 100.0 * $cell_um2 / $site_um2 : 0}]]
puts [format "  %-34s %.1f um2" "fill and decap" [expr {$spare_area / $square}]]
puts [format "  %-34s %.1f um2, %d %s" "free" $free_um2 $free_gates $gate_master]
puts [format "  %-34s %.1f um2, %d %s (%d gates, %d %s)" "needed" $need_um2 $need_gates \
    $gate_master $gates_needed $flops_needed $flop_master]

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# Latency midway between early and late arrival. The offset from the mean
# of all the clock's registers is sign-off's port skew figure.
proc trf_latency {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            return [list $clock [expr {($early + $late) / 2.0}]]
        }
    }
    return {}
}

set interface {ld_* st_* opnd_* res_* tile_* sts_* s_axi_*}
set port_regs {}
foreach pin [get_fanin -to [get_ports -quiet $interface -filter "direction == output"] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        dict set port_regs [get_full_name [get_property $pin instance]] 1
    }
}
foreach pin [get_fanout -from [get_ports -quiet $interface -filter "direction == input"] -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
        dict set port_regs [get_full_name [get_property $pin instance]] 1
    }
}

set all_latencies {}
set port_latencies {}
foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property [get_property $inst liberty_cell] is_macro]} continue
        set found [trf_latency $pin]
        if {![llength $found]} continue
        lassign $found name latency
        dict lappend all_latencies $name $latency
        if {[dict exists $port_regs [get_full_name $inst]]} {
            dict lappend port_latencies $name [list $latency [get_full_name $pin]]
        }
    }
}
if {![dict size $port_latencies]} {
    trf_cannot_run "no port register with a clock arrival"
}

puts "\nPort register skew at SS"
set worst_skew 0.0
dict for {clock entries} $port_latencies {
    set values [dict get $all_latencies $clock]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sorted [lsort -real -index 0 $entries]
    set offset 0.0
    set farthest ""
    foreach entry $sorted {
        set distance [expr {abs([lindex $entry 0] - $mean)}]
        if {$distance > $offset} {
            set offset $distance
            set farthest [lindex $entry 1]
        }
    }
    set worst_skew [expr {max($worst_skew, $offset)}]
    puts [format "  %-4s %5d port registers of %5d, mean %.1f ps, latency %.1f to %.1f ps" \
        $clock [llength $entries] [llength $values] $mean \
        [lindex $sorted 0 0] [lindex $sorted end 0]]
    puts [format "  %-4s spread %.1f ps, offset from the mean %.1f ps at %s" \
        $clock [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] $offset $farthest]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set problems {}
if {$loop_slack < $slack_limit} {
    lappend problems [format "loop slack %.1f ps under %s ps" $loop_slack $slack_limit]
}
if {$free_um2 < $need_um2} {
    lappend problems [format "free room %d gates under %d" $free_gates $need_gates]
}
if {$worst_skew > $skew_limit} {
    lappend problems [format "port register skew %.1f ps over %s ps" $worst_skew $skew_limit]
}

set summary [format "loop slack %.1f ps, room %d of %d gates, skew %.1f ps" \
    $loop_slack $free_gates $need_gates $worst_skew]
if {[llength $problems]} {
    puts "\nreport_b0_room: FAIL, [join $problems {, }] ($summary)"
    exit 1
}
puts "\nreport_b0_room: PASS ($summary)"
exit 0
