# ============================================================================
# clock_trunk.tcl          clk trunk, partition taps and gate clones
# ============================================================================
# Built on the legal placement, ahead of the tree builder, which then grows
# only the leaves below the band taps and the cloned gates. The structure
# and its sizes are derived in the top-level flow document, section 8.1.

# The flow sources its hooks inside a procedure, so shared names are global.
global block dbu rows segment_max trunk_insts trunk_nets trunk_cell strips drop_nets
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set trunk_cell   [$db findMaster $::env(TRF_TRUNK_CELL)]
set tap_cell     [$db findMaster $::env(TRF_TAP_CELL)]
set segment_max  $::env(TRF_TRUNK_SEGMENT)
set gate_sinks   $::env(TRF_GATE_SINKS)
set gate_span    $::env(TRF_GATE_SPAN)
set gate_cell    [$db findMaster $::env(TRF_GATE_CELL)]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc trunk_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Buffer at a point in microns, input on one net and output on a new one
proc trunk_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set output [trunk_net ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    lappend ::trunk_insts $inst
    lappend ::trunk_nets $output
    return $output
}

# Repeaters every segment_max or less on the straight run from one point
# to another; returns the net at the far end
proc trunk_run {name master x0 y0 x1 y1 input} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {int(ceil($length / $::segment_max))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / $count}]
        set net [trunk_buffer ${name}_$step $master \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
    }
    return $net
}

set trunk_insts {}
set trunk_nets  {}

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------
set clk [$block findNet clk]
set port [$block findBTerm clk]
set box [$port getBBox]
set port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]

set partitions {}
set gates {}
set registers {}
foreach iterm [$clk getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend partitions [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } else {
        lappend registers $iterm
    }
}
if {[llength $partitions] != 8} {
    error "clock_trunk: [llength $partitions] partition clock pins on clk, not 8"
}
puts "clock_trunk: [llength $partitions] partitions, [llength $gates] clock gates,\
    [llength $registers] other sinks on clk"

# Rows of partitions, and the spine between the two columns
set rows [lsort -real -unique [lmap entry $partitions {format %.2f [lindex $entry 2]}]]
set columns [lsort -real -unique [lmap entry $partitions {format %.2f [lindex $entry 1]}]]
if {[llength $rows] != 4 || [llength $columns] != 2} {
    error "clock_trunk: partition pins in [llength $rows] rows and [llength $columns] columns"
}
set west_x  [lindex $columns 0]
set east_x  [lindex $columns 1]
set spine_x [expr {($west_x + $east_x) / 2.0}]

# Band of a point: the partition row nearest to it
proc band_of {y} {
    set best 0
    for {set row 1} {$row < 4} {incr row} {
        if {abs($y - [lindex $::rows $row]) < abs($y - [lindex $::rows $best])} {
            set best $row
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From the port to the centre of the four rows, then split in two and in
# two again, so every row node lies the same length of wire and the same
# number of cells from the port.
set centre_y [expr {([lindex $rows 1] + [lindex $rows 2]) / 2.0}]
set south_y  [expr {([lindex $rows 0] + [lindex $rows 1]) / 2.0}]
set north_y  [expr {([lindex $rows 2] + [lindex $rows 3]) / 2.0}]

set root   [trunk_buffer clk_trunk_root $trunk_cell $port_x [expr {$port_y + 2.0}] $clk]
set centre [trunk_run clk_trunk_feed $trunk_cell $port_x [expr {$port_y + 2.0}] $spine_x $centre_y $root]
set south  [trunk_buffer clk_trunk_south $trunk_cell $spine_x $south_y $centre]
set north  [trunk_buffer clk_trunk_north $trunk_cell $spine_x $north_y $centre]

set row_nets {}
for {set row 0} {$row < 4} {incr row} {
    set half [expr {$row < 2 ? $south : $north}]
    lappend row_nets [trunk_buffer clk_trunk_row_$row $trunk_cell $spine_x [lindex $rows $row] $half]
}

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------
# A driver beside each partition's clock pin, on the spine's edge
set pin_offset 3.0
foreach entry $partitions {
    lassign $entry iterm x y
    set row [lsearch -exact $rows [format %.2f $y]]
    set inst [$iterm getInst]
    set side [expr {$x < $spine_x ? 1.0 : -1.0}]
    set pin_net [trunk_buffer clk_tap_[$inst getName] $tap_cell \
        [expr {$x + $side * $pin_offset}] $y [lindex $row_nets $row]]
    $iterm disconnect
    $iterm connect $pin_net
}

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------
# Each gate of a wide register is copied beside every group of at most
# gate_sinks of its registers within a square of gate_span, so no gated
# branch runs a trunk of its own. The copies share the enables, and the
# first group keeps the original gate.
set gated_nets {}
set sinks_all {}
foreach iterm $registers {
    set location [[$iterm getInst] getLocation]
    lappend sinks_all [list $iterm [um [lindex $location 0]] [um [lindex $location 1]]]
}
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set gated [$output getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {$iterm ne $output} {
            set location [[$iterm getInst] getLocation]
            lappend sinks [list $iterm [um [lindex $location 0]] [um [lindex $location 1]]]
        }
    }

    # Squares of gate_span, each cut into groups of gate_sinks by x
    set squares [dict create]
    foreach sink $sinks {
        lassign $sink iterm x y
        dict lappend squares "[expr {int($x / $gate_span)}] [expr {int($y / $gate_span)}]" $sink
    }
    set groups {}
    foreach key [lsort [dict keys $squares]] {
        set members [lsort -real -index 1 [dict get $squares $key]]
        set count [expr {int(ceil([llength $members] / double($gate_sinks)))}]
        set size  [expr {int(ceil([llength $members] / double($count)))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            lappend groups [lrange $members $first [expr {$first + $size - 1}]]
        }
    }

    set enables {}
    foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {ENA SE}} {
            dict set enables $pin [$iterm getNet]
        }
    }

    set index 0
    foreach group $groups {
        set x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] [llength $group]]
        set y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] [llength $group]]
        if {$index == 0} {
            set clone $gate
            set net $gated
            $gate swapMaster $gate_cell
        } else {
            set clone [odb::dbInst_create $block $gate_cell "[$gate getName]_clone_$index"]
            dict for {pin enable} $enables {
                [$clone findITerm $pin] connect $enable
            }
            set net [trunk_net "clk_gate_[llength $gated_nets]"]
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $clone setPlacementStatus PLACED
        set clock [$clone findITerm CLK]
        $clock disconnect
        lappend sinks_all [list $clock $x $y]
        lappend gated_nets [$net getName]
        incr index
    }
}
puts "clock_trunk: [llength $gates] clock gates became [llength $gated_nets]"

# ----------------------------------------------------------------------------
# Band and channel taps
# ----------------------------------------------------------------------------
# Registers and gates stand in the spine, in the channels between the
# partitions of each column, along the core's south and north edges, and
# in the side margins. Each tap serves one place, so that its registers
# and gates lie close to it:
# - the spine of each band, a tap on the spine beside the row node;
# - each channel (the core's south and north edges counting as channels)
#   in spans of channel_span from the spine, a tap at the centre of each
#   span's sinks. The few sinks in the side margins join the outer span
#   of the nearest channel.
# Taps keyed by band alone stood between two channels 90 um apart and
# left gate copies and leaf roots on the tap's own net up to 89 um away,
# with 133.0 ps of slew at SS (run trf 28).
#
# The channel taps of each side hang on one chain of repeaters a channel,
# which follows the free space: from the spine's centre along the spine to
# the channel, then along it to its outer tap, with repeaters evenly
# spaced at most segment_max apart. Each tap stands a few microns off the
# chain and takes its clock from the segment that passes it, so no tap
# waits for the repeaters beyond it. Runs drawn straight from the centre
# to each tap crossed the partitions, and legalization left segments of
# up to 146.6 um (run trf 28). The tree builder grows the leaves, and the
# delay that lines each tap's registers up with the partitions' follows
# once they stand (clock_balance.tcl).
set channel_span $::env(TRF_CHANNEL_SPAN)

# Partition boxes, the spine's edges and the free strips of each column
set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set boxes {west {} east {}}
foreach entry $partitions {
    set box [[[lindex $entry 0] getInst] getBBox]
    set side [expr {[lindex $entry 1] < $spine_x ? "west" : "east"}]
    dict lappend boxes $side [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set inner [dict create west [tcl::mathfunc::max {*}[lmap box [dict get $boxes west] {lindex $box 2}]] \
                       east [tcl::mathfunc::min {*}[lmap box [dict get $boxes east] {lindex $box 0}]]]
set outer [dict create west [tcl::mathfunc::min {*}[lmap box [dict get $boxes west] {lindex $box 0}]] \
                       east [tcl::mathfunc::max {*}[lmap box [dict get $boxes east] {lindex $box 2}]]]
# Strips between the partitions of a column, from the south core edge up
set strips {}
foreach side {west east} {
    set edge $core_y0
    set column {}
    foreach box [lsort -real -index 1 [dict get $boxes $side]] {
        lappend column [list $edge [lindex $box 1]]
        set edge [lindex $box 3]
    }
    lappend column [list $edge $core_y1]
    dict set strips $side $column
}
proc strip_of {side y} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach strip [dict get $::strips $side] {
        lassign $strip low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}
proc strip_y {side index} {
    lassign [lindex [dict get $::strips $side] $index] low high
    return [expr {($low + $high) / 2.0}]
}

# Key of each sink: {band spine} or {channel side strip span}
set band_sinks [dict create]
foreach sink $sinks_all {
    lassign $sink iterm x y
    if {$x > [dict get $inner west] && $x < [dict get $inner east]} {
        set key [list [band_of $y] spine]
    } else {
        set side [expr {$x < $spine_x ? "west" : "east"}]
        set along [expr {min(abs($x - [dict get $inner $side]), \
            abs([dict get $outer $side] - [dict get $inner $side]) - 1.0)}]
        set key [list channel $side [strip_of $side $y] [expr {int($along / $channel_span)}]]
    }
    dict lappend band_sinks $key $sink
}

# Point at a distance along a path of corners
proc path_point {points distance} {
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length || $index == [llength $points] - 1} {
            set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $points end]
}
proc path_length {points} {
    set length 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Repeaters evenly along a path of corners, at most segment_max apart.
# Each drop ({distance key}) takes the net of the last repeater at or
# before its distance, or the input ahead of the first, into ::drop_nets.
proc trunk_chain {name points drops input} {
    set length [path_length $points]
    set steps [expr {max(1, int(ceil($length / $::segment_max)))}]
    set nets [list [list -1.0 $input]]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set distance [expr {$length * $step / $steps}]
        lassign [path_point $points $distance] x y
        set net [trunk_buffer ${name}_$step $::trunk_cell $x $y $net]
        lappend nets [list $distance $net]
    }
    foreach drop $drops {
        lassign $drop distance key
        foreach entry $nets {
            if {[lindex $entry 0] <= $distance + 1.0} {
                dict set ::drop_nets $key [lindex $entry 1]
            }
        }
    }
    return $net
}

# Tap places
set tap_places [dict create]
dict for {key members} $band_sinks {
    set x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] [llength $members]]
    set y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] [llength $members]]
    dict set tap_places $key [list $x $y]
}

# Chains of each side, one a channel, each with a feed of its own on a
# driver of the chains at the centre. Hung on the centre's net beside the
# two halves, the feeds put 79.8 ps of slew on the halves' inputs in
# sign-off's extraction (run trf 17).
set channels [trunk_buffer clk_trunk_channels $trunk_cell $spine_x $centre_y $centre]
set drop_nets [dict create]
set chain_count 0
foreach side {west east} {
    set used_strips {}
    foreach key [dict keys $tap_places] {
        if {[lindex $key 0] eq "channel" && [lindex $key 1] eq $side} {
            lappend used_strips [lindex $key 2]
        }
    }
    foreach strip [lsort -integer -unique $used_strips] {
        set strip_y [strip_y $side $strip]
        set edge [dict get $inner $side]
        set start [list [list $spine_x $centre_y] [list $spine_x $strip_y] [list $edge $strip_y]]
        set before [path_length $start]
        set drops {}
        set far $edge
        dict for {key place} $tap_places {
            if {[lindex $key 0] ne "channel" || [lindex $key 1] ne $side || [lindex $key 2] != $strip} continue
            set x [lindex $place 0]
            lappend drops [list [expr {$before + abs($x - $edge)}] $key]
            if {abs($x - $spine_x) > abs($far - $spine_x)} {
                set far $x
            }
        }
        set name clk_trunk_${side}_$strip
        set feed [trunk_buffer $name $tap_cell $spine_x $centre_y $channels]
        trunk_chain ${name}_run [concat $start [list [list $far $strip_y]]] $drops $feed
        incr chain_count
    }
}

set band_taps [dict create]
dict for {key members} $band_sinks {
    lassign [dict get $tap_places $key] x y
    if {[lindex $key 1] eq "spine"} {
        set row [lindex $key 0]
        set net [trunk_buffer clk_tap_band_${row}_spine $tap_cell [expr {$spine_x + 2.0}] [lindex $rows $row] \
            [lindex $row_nets $row]]
    } else {
        lassign $key kind side strip span
        set net [trunk_buffer clk_tap_band_channel_${strip}_${side}_$span $tap_cell $x $y \
            [dict get $drop_nets $key]]
    }
    dict set band_taps $key $net
    foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}
puts "clock_trunk: [dict size $band_taps] band taps, $chain_count channel chains"

# ----------------------------------------------------------------------------
# aclk tap
# ----------------------------------------------------------------------------
# aclk keeps the tree builder's own tree below a tap at the centre of its
# registers, reached from the port by a run of repeaters. Left at the
# port, the tree's first wire ran 141 um to the registers and reached
# 88.8 ps of slew once routed (run trf 13). The balance puts the delay that
# lines aclk up with clk ahead of the tap.
set aclk [$block findNet aclk]
set box [[$block findBTerm aclk] getBBox]
set aclk_port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
set aclk_port_y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] + 2.0}]
set aclk_sinks [lmap iterm [$aclk getITerms] {set iterm}]
set aclk_x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap iterm $aclk_sinks {um [lindex [[$iterm getInst] getLocation] 0]}]] [llength $aclk_sinks]]
set aclk_y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap iterm $aclk_sinks {um [lindex [[$iterm getInst] getLocation] 1]}]] [llength $aclk_sinks]]
set feed [trunk_buffer aclk_trunk_root $trunk_cell $aclk_port_x $aclk_port_y $aclk]
set feed [trunk_run aclk_trunk_run $trunk_cell $aclk_port_x $aclk_port_y $aclk_x $aclk_y $feed]
set aclk_net [trunk_buffer aclk_tap $tap_cell $aclk_x $aclk_y $feed]
foreach iterm $aclk_sinks {
    $iterm disconnect
    $iterm connect $aclk_net
}

# ----------------------------------------------------------------------------
# Hand-off to the tree builder
# ----------------------------------------------------------------------------
global_connect
foreach inst $trunk_insts {
    set_dont_touch [$inst getName]
}
foreach net $trunk_nets {
    if {$net ni [dict values $band_taps] && $net ne $aclk_net} {
        set_dont_touch [$net getName]
    }
}

# The gates drive their groups directly, so the tree builder grows no tree
# below them and counts their delay into the band's balance.
set clock_nets [concat [lmap net [dict values $band_taps] {$net getName}] [$aclk_net getName]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
puts "clock_trunk: [llength $trunk_insts] trunk cells, leaves on [llength $clock_nets] nets"
