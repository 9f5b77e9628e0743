# ============================================================================
# spares.tcl               spare cell islands after global placement
# ============================================================================
# Islands stand on a square grid of SPARE_PITCH over the rows, with more
# where a free place lies further than the pitch from every island, and
# two among the registers of each unit in SPARE_GROUPS (pattern and clock
# pairs). Inputs are tied low by the island's own tie cells and outputs
# are left open.
# Gates and ties are dont_touch, so that repair neither sizes nor removes
# them. The flops stay free, since a dont_touch flop stops the tree
# builder, and join the scan chains, which are stitched after this step.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# ----------------------------------------------------------------------------
# Island mix
# ----------------------------------------------------------------------------
# The kit has no 2:1 mux cell, so AO22 with an inverter on the select
# serves. Sync resets go through an AND in front of D, as in the design.
set spare_mix {
    inv    INVx1_ASAP7_75t_R    4
    buf    BUFx2_ASAP7_75t_R    2
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    and2   AND2x2_ASAP7_75t_R   1
    or2    OR2x2_ASAP7_75t_R    1
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    ao21   AO21x1_ASAP7_75t_R   1
    oa21   OA21x2_ASAP7_75t_R   1
    ao22   AO22x1_ASAP7_75t_R   1
    xor2   XOR2x1_ASAP7_75t_R   1
    flop   SDFHx1_ASAP7_75t_R   1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------
# Rows are kept by their lower edge, so that a place is looked up in the
# spans of one row. The flow sources this file inside a procedure, so the
# tables that the procedures below read are global.
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_row_base [lindex [lsort -integer [dict keys $::spare_row_spans]] 0]
set ::spare_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_row {x y} {
    set row_y [expr {$::spare_row_base + (($y - $::spare_row_base) / $::spare_row_height) * $::spare_row_height}]
    if {![dict exists $::spare_row_spans $row_y]} {
        return {}
    }
    foreach span [dict get $::spare_row_spans $row_y] {
        lassign $span x0 x1 orient
        if {$x >= $x0 && $x < $x1} {
            return [list $x0 $row_y $x1 [expr {$row_y + $::spare_row_height}] $orient]
        }
    }
    return {}
}

proc spare_free {x y} {
    foreach macro $::spare_macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 0
        }
    }
    return [expr {[llength [spare_row $x $y]] > 0}]
}

# The free place nearest to a point, searched in steps of a micron out to
# half the pitch
proc spare_snap {x y dbu pitch} {
    if {[spare_free $x $y]} {
        return [list $x $y]
    }
    for {set reach $dbu} {$reach <= $pitch / 2} {incr reach $dbu} {
        for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $dbu} {
            set dy [expr {$reach - abs($dx)}]
            foreach sy [list $dy [expr {-$dy}]] {
                if {[spare_free [expr {$x + $dx}] [expr {$y + $sy}]]} {
                    return [list [expr {$x + $dx}] [expr {$y + $sy}]]
                }
            }
        }
    }
    error "spares: no free place within [expr {$pitch / 2 / $dbu}] um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# ----------------------------------------------------------------------------
# Island places
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set islands {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[spare_free $x $y]} {
            lappend islands [list $x $y grid $::env(SPARE_CLOCK)]
        }
    }
}
set grid_count [llength $islands]

# Free places that the grid leaves further than the pitch from every
# island, in channels, beside macros and in corners, get an island of their
# own. With SPARE_REACH set to lattice the places are tried on a 2 um
# lattice over the rows, since repair later puts cells where global
# placement left none. Otherwise they are the placed cells, which keeps
# islands out of the top's side margins and channels, where the port
# repeaters run.
proc spare_near {islands x y reach} {
    foreach island $islands {
        lassign $island ix iy
        if {abs($ix - $x) + abs($iy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}
set places {}
if {$::env(SPARE_REACH) eq "lattice"} {
    set step [expr {2 * $dbu}]
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            lappend places [list $x $y]
        }
    }
} else {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            set box [$inst getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
}
foreach place $places {
    lassign $place x y
    if {[spare_free $x $y] && ![spare_near $islands $x $y $pitch]} {
        lappend islands [list $x $y reach $::env(SPARE_CLOCK)]
    }
}
set reach_count [expr {[llength $islands] - $grid_count}]

# Two islands among the registers of each group, one at the centre of each
# half along the group's longer side, with their flops on the group's clock
set group_count 0
foreach {pattern group_clock} [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : ""}] {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $flops] < 2} {
        error "spares: [llength $flops] registers match $pattern"
    }
    set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $flops]
    set half [expr {[llength $sorted] / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set sum_x 0
        set sum_y 0
        foreach flop $part {
            incr sum_x [lindex $flop 0]
            incr sum_y [lindex $flop 1]
        }
        set centre [spare_snap [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $dbu $pitch]
        lappend islands [list {*}$centre $pattern $group_clock]
        incr group_count
    }
}

if {[llength $islands] < $::env(SPARE_MIN_ISLANDS)} {
    error "spares: [llength $islands] islands, $::env(SPARE_MIN_ISLANDS) at least"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Each island is one run of cells along the row at its place, centred on it.
# The detailed placer legalizes them with the rest.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set report {}
set index 0
set spare_cells 0
foreach island $islands {
    lassign $island x y kind clock
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} {
        error "spares: no clock net $clock"
    }
    set name [format "spare_i%03d" $index]
    lassign [spare_row $x $y] row_x0 row_y0 row_x1 row_y1 orient

    set ties {}
    set members {}
    for {set k 0} {$k < 2} {incr k} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie$k]
        set net [odb::dbNet_create $block ${name}_low$k]
        [$tie findITerm L] connect $net
        lappend ties $net
        lappend members $tie
    }
    foreach {label master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            lappend members [odb::dbInst_create $block $master ${name}_$label$k]
        }
    }

    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    set left [expr {max($row_x0, min($left, $row_x1 - $width))}]
    set left [expr {$row_x0 + (($left - $row_x0) / $site_width) * $site_width}]
    set tie_index 0
    foreach inst $members {
        $inst setOrient $orient
        $inst setLocation $left $row_y0
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]

        set master_name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name] && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[string match SDFH* $master_name] && $pin in {SI SE}} {
                continue
            } else {
                $iterm connect [lindex $ties [expr {$tie_index % 2}]]
                incr tie_index
            }
        }
        if {![string match SDFH* $master_name]} {
            $inst setDoNotTouch 1
        }
    }

    # SE goes on scan_en as for every other flop, and the stitch gives SI
    # and takes QN on to the next stage.
    set flop [$block findInst ${name}_flop0]
    [$flop findITerm SE] connect [$block findNet scan_en]
    [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_flop0_q]

    incr spare_cells [llength $members]
    lappend report [format "%s  %-22s  %-4s  x %8.3f  y %8.3f  cells %d" $name $kind $clock \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $members]]
    incr index
}
global_connect

set channel [open $::env(REPORTS_DIR)/spares.txt w]
puts $channel [join $report \n]
close $channel
puts "spares: [llength $islands] islands ($grid_count on the grid, $reach_count for reach, $group_count among registers) of $spare_cells cells, pitch $::env(SPARE_PITCH) um"
