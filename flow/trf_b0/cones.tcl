# ============================================================================
# cones.tcl                changed register cones between A0 and B0
# ============================================================================
# Nets are compared by signature, their values over 16,384 random values of
# the register outputs, ports and partition outputs, whose names match
# between the netlists. A difference that needs rarer values can hide, so
# the equivalence check of sign-off has the last word.

namespace eval cones {
    variable width  16384
    variable mask   [expr {(1 << 16384) - 1}]
    variable procs  {}
    variable forced {}
    variable rank {}
    variable group net
    variable buffer_pattern {^(BUF|HB|CKBUF)}
}

# ----------------------------------------------------------------------------
# Signatures of leaves and cells
# ----------------------------------------------------------------------------
# Sixteen rounds of words, each leaf high with the chance of the round:
# even in four, mostly high or mostly low by leaf in four, then all mostly
# low, all mostly high, the same more strongly twice, and by leaf strongly
# twice, so that wide AND and OR terms and address decoders take both
# values.
proc cones::leaf {key} {
    variable width
    variable forced
    if {[dict exists $forced $key]} {
        return [dict get $forced $key]
    }
    set state [expr {([zlib crc32 $key] << 32) | [zlib adler32 $key]}]
    set words [expr {$width / 64}]
    set value 0
    for {set word 0} {$word < $words} {incr word} {
        set round [expr {16 * $word / $words}]
        set by_leaf [expr {[zlib crc32 "$round $key"] & 1}]
        switch -- $round {
            0 - 1 - 2 - 3 { set draws 1; set high 1 }
            4 - 5 - 6 - 7 { set draws 3; set high $by_leaf }
            8 { set draws 3; set high 0 }
            9 { set draws 3; set high 1 }
            10 { set draws 6; set high 0 }
            11 { set draws 6; set high 1 }
            12 { set draws 9; set high 0 }
            13 { set draws 9; set high 1 }
            default { set draws 6; set high $by_leaf }
        }
        set bits [expr {$high ? 0 : 0xFFFFFFFFFFFFFFFF}]
        for {set count 0} {$count < $draws} {incr count} {
            set state [expr {($state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
            set z [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
            set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
            set z [expr {$z ^ ($z >> 31)}]
            set bits [expr {$high ? $bits | $z : $bits & $z}]
        }
        set value [expr {($value << 64) | $bits}]
    }

    # A register's leaf is its QN, so its state takes the round's chance.
    if {[string match */QN $key]} {
        set value [expr {$value ^ $::cones::mask}]
    }
    return $value
}

# The Liberty function of an output pin as a procedure of its input values,
# or "" for a register, latch, clock gate or partition pin.
proc cones::function {master pin} {
    variable procs
    set key $master/$pin
    if {[dict exists $procs $key]} {
        return [dict get $procs $key]
    }
    set result ""
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "" && $cell ne "NULL"} {
        set port [$cell find_liberty_port $pin]
        set text [expr {$port eq "" || $port eq "NULL" ? "" : [$port function]}]
        set inputs {}
        set body ""
        set usable [expr {$text ne ""}]
        foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*+^]|[01]} $text] {
            switch -- $token {
                "!" { append body "~" }
                "*" { append body "&" }
                "+" { append body "|" }
                "^" - "(" - ")" { append body $token }
                "0" { append body "0" }
                "1" { append body "\$::cones::mask" }
                default {
                    set mterm [[[ord::get_db] findMaster $master] findMTerm $token]
                    if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
                        set usable 0
                        break
                    }
                    if {$token ni $inputs} {
                        lappend inputs $token
                    }
                    append body "\$$token"
                }
            }
        }
        if {$usable} {
            set name ::cones::cell[dict size $procs]
            proc $name $inputs "expr {($body) & \$::cones::mask}"
            set result [list $name $inputs]
        }
    }
    dict set procs $key $result
    return $result
}

proc cones::clean {name} {
    string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# A netlist lives in a namespace of its own, with the arrays master(inst),
# pins(inst) {pin net ...} for its signal pins, driver(net) {inst pin} and
# loads(net) {{inst pin} ...}, and the list registers. Ports drive their
# nets as inst "port".
proc cones::is_output {master pin} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} {
        error "cones: $master has no pin $pin"
    }
    expr {[$mterm getIoType] eq "OUTPUT"}
}

proc cones::add_instance {space name master pins} {
    upvar #0 ${space}::master masters ${space}::pins pin_nets ${space}::driver driver ${space}::loads loads
    set masters($name) $master
    set pin_nets($name) $pins
    foreach {pin net} $pins {
        if {[is_output $master $pin]} {
            set driver($net) [list $name $pin]
        } else {
            lappend loads($net) [list $name $pin]
        }
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        lappend ::${space}::registers $name
    }
}

proc cones::read_netlist {space path} {
    namespace eval ::$space {
        variable master
        variable pins
        variable driver
        variable loads
        variable sig
        variable registers {}
        variable alias
    }
    upvar #0 ${space}::alias alias
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    set name ""
    foreach line $lines {
        if {$name eq ""} {
            if {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master name]} {
                set name [clean $name]
                set pins {}
            } elseif {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $line -> left right]} {
                set alias([clean $left]) [clean $right]
            }
            continue
        }
        if {[regexp {^\s+\);} $line]} {
            add_instance $space $name $master $pins
            set name ""
        } elseif {[regexp {^\s+\.(\w+)\((.*)\),?\s*$} $line -> pin value]} {
            set value [string trim $value]
            if {[string index $value 0] eq "\{"} {
                set bits [split [string trim $value "{} "] ,]
                set count [llength $bits]
                foreach bit $bits {
                    incr count -1
                    lappend pins "$pin\[$count\]" [clean [string trim $bit]]
                }
            } else {
                lappend pins $pin [clean $value]
            }
        } else {
            error "cones: cannot read '$line' in $path"
        }
    }
    if {$name ne ""} {
        error "cones: $path ends inside instance $name"
    }
}

# The database's signal pins, with fill, taps and decaps left out
proc cones::read_block {space} {
    namespace eval ::$space {
        variable master
        variable pins
        variable driver
        variable loads
        variable sig
        variable registers {}
        variable alias
    }
    upvar #0 ${space}::driver driver
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            lappend pins [[$iterm getMTerm] getName] [clean [$net getName]]
        }
        add_instance $space [clean [$inst getName]] [$master getName] $pins
    }
    foreach net [$block getNets] {
        set ::${space}::net_object([clean [$net getName]]) $net
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            set driver([clean [$net getName]]) [list port [$bterm getName]]
        }
    }
}

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Input ports are leaves by their names, so are undriven nets of the
# synthesized netlists, which are port bits there.
proc cones::signature {space net} {
    upvar #0 ${space}::sig sig ${space}::driver driver ${space}::master masters \
        ${space}::pins pins ${space}::alias alias
    if {[info exists sig($net)]} {
        return $sig($net)
    }
    if {[info exists alias($net)]} {
        return [set sig($net) [signature $space $alias($net)]]
    }
    switch -- $net {
        "1'b0" { return 0 }
        "1'b1" { return $::cones::mask }
    }
    if {![info exists driver($net)]} {
        return [set sig($net) [leaf "port:$net"]]
    }
    lassign $driver($net) inst pin
    if {$inst eq "port"} {
        return [set sig($net) [leaf "port:$pin"]]
    }
    set function [function $masters($inst) $pin]
    if {$function eq ""} {
        return [set sig($net) [leaf "pin:$inst/$pin"]]
    }
    lassign $function name inputs
    set values {}
    foreach input $inputs {
        set index [lsearch -exact $pins($inst) $input]
        if {$index < 0 || $index % 2} {
            error "cones: $inst ($masters($inst)) has no net on $input"
        }
        lappend values [signature $space [lindex $pins($inst) [expr {$index + 1}]]]
    }
    set sig($net) [$name {*}$values]
}

proc cones::pin_net {space inst pin} {
    upvar #0 ${space}::pins pins
    set index [lsearch -exact $pins($inst) $pin]
    if {$index < 0 || $index % 2} {
        return ""
    }
    lindex $pins($inst) [expr {$index + 1}]
}

proc cones::data_signature {space register} {
    set net [pin_net $space $register D]
    if {$net eq ""} {
        error "cones: register $register has no D"
    }
    signature $space $net
}

proc cones::forget {space} {
    upvar #0 ${space}::sig sig
    array unset sig
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
# A register of B0 is changed when it is new or when its D function differs
# from A0's register of that name.
proc cones::changed_registers {old new} {
    upvar #0 ${old}::master old_masters
    set changed {}
    set added {}
    foreach register [set ::${new}::registers] {
        if {![info exists old_masters($register)]} {
            lappend added $register
        } elseif {[data_signature $old $register] != [data_signature $new $register]} {
            lappend changed $register
        }
    }
    list $added $changed
}

# Registers of one netlist whose D function differs in another
proc cones::differing_registers {space reference} {
    set differing {}
    upvar #0 ::${space}::master masters
    foreach register [set ::${reference}::registers] {
        if {![info exists masters($register)]} {
            continue
        }
        if {[data_signature $space $register] != [data_signature $reference $register]} {
            lappend differing $register
        }
    }
    return $differing
}

# ----------------------------------------------------------------------------
# Patch points
# ----------------------------------------------------------------------------
# B0 with the new registers at their reset value behaves as A0. A B0 net
# whose function changes with the new registers, and whose function at
# reset is that of a database net, can drive that net's loads in its place.
# Nets are tried from the new registers outwards, and a substitution is
# kept when it mends registers and spoils none. The rest falls back to
# nets further out, and to the registers' own D pins.
proc cones::level {space net} {
    upvar #0 ${space}::level level ${space}::driver driver ${space}::master masters ${space}::pins pins
    if {[info exists level($net)]} {
        return $level($net)
    }
    set result 0
    if {[info exists driver($net)]} {
        lassign $driver($net) inst pin
        if {$inst ne "port" && [function $masters($inst) $pin] ne ""} {
            foreach {input input_net} $pins($inst) {
                if {![is_output $masters($inst) $input]} {
                    set result [expr {max($result, [level $space $input_net] + 1)}]
                }
            }
        }
    }
    set level($net) $result
}

proc cones::is_gate_net {space net} {
    upvar #0 ${space}::driver driver ${space}::master masters
    if {![info exists driver($net)]} {
        return 0
    }
    lassign $driver($net) inst pin
    expr {$inst ne "port" && [function $masters($inst) $pin] ne ""}
}

proc cones::is_buffer_net {space net} {
    upvar #0 ${space}::driver driver ${space}::master masters
    lassign $driver($net) inst pin
    regexp $::cones::buffer_pattern $masters($inst)
}

# Signatures in the fan-out of a net given a new value, as net value pairs
proc cones::propagate {space net value} {
    upvar #0 ${space}::sig sig ${space}::master masters ${space}::pins pins
    set changed [dict create $net $value]
    set pairs [lsort -integer -index 1 -stride 2 [fanout_pairs $space $net]]
    foreach {inst unused} $pairs {
        set inputs {}
        foreach {pin pin_net} $pins($inst) {
            dict set inputs $pin $pin_net
        }
        foreach {pin out} $pins($inst) {
            set function [function $masters($inst) $pin]
            if {$function eq "" || ![is_output $masters($inst) $pin]} {
                continue
            }
            lassign $function name names
            set values {}
            foreach input $names {
                set input_net [dict get $inputs $input]
                lappend values [expr {[dict exists $changed $input_net] ? [dict get $changed $input_net] : [signature $space $input_net]}]
            }
            dict set changed $out [$name {*}$values]
        }
    }
    return $changed
}

proc cones::fanout_pairs {space net} {
    upvar #0 ${space}::loads loads ${space}::master masters ${space}::pins pins
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {![info exists loads($current)]} {
            continue
        }
        foreach load $loads($current) {
            set inst [lindex $load 0]
            if {[dict exists $seen $inst] || $inst eq "port"} {
                continue
            }
            foreach {pin out} $pins($inst) {
                if {[is_output $masters($inst) $pin] && [function $masters($inst) $pin] ne ""} {
                    dict set seen $inst [level $space $out]
                    lappend queue $out
                }
            }
        }
    }
    dict get $seen
}

# Registers of the database whose D lies in a set of changed nets
proc cones::register_effect {space reference changed} {
    upvar #0 ${space}::loads loads
    set fixed 0
    set spoiled 0
    dict for {net value} $changed {
        if {![info exists loads($net)]} {
            continue
        }
        foreach load $loads($net) {
            lassign $load inst pin
            if {$pin ne "D" || ![info exists ::${reference}::master($inst)]
                    || ![regexp {^(DFF|SDF)} [set ::${reference}::master($inst)]]} {
                continue
            }
            set wanted [data_signature $reference $inst]
            set before [signature $space $net]
            if {$value == $wanted && $before != $wanted} {
                incr fixed
            } elseif {$value != $wanted && $before == $wanted} {
                incr spoiled
            }
        }
    }
    list $fixed $spoiled
}

# Substitutions {net database_net b0_net inverted} and {pin register b0_net
# 0} that make every register of the database match B0's
proc cones::patch_points {database new added} {
    upvar #0 ::${new}::sig new_sig ::${new}::driver new_driver
    variable mask
    variable forced

    # B0's signatures, then the same at reset of the new registers
    foreach net [array names new_driver] {
        signature $new $net
    }
    array set full [array get new_sig]
    set forced [dict create]
    foreach register $added {
        dict set forced "pin:$register/QN" $mask
    }
    forget $new
    foreach net [array names full] {
        signature $new $net
    }
    array set reset [array get new_sig]
    set forced [dict create]
    forget $new
    array set new_sig [array get full]

    # Database nets driven by gates, by signature
    upvar #0 ::${database}::driver database_driver
    set by_signature [dict create]
    foreach net [array names database_driver] {
        if {[is_gate_net $database $net] && ![is_buffer_net $database $net]} {
            dict lappend by_signature [signature $database $net] $net
        }
    }

    # Candidates, nearest the new registers first
    set candidates {}
    foreach net [array names full] {
        if {$full($net) == $reset($net) || $reset($net) == 0 || $reset($net) == $mask
                || ![is_gate_net $new $net]} {
            continue
        }
        foreach {polarity wanted} [list 0 $reset($net) 1 [expr {$reset($net) ^ $mask}]] {
            if {[dict exists $by_signature $wanted]} {
                foreach target [dict get $by_signature $wanted] {
                    lappend candidates [list [level $new $net] $net $target $polarity]
                }
            }
        }
    }
    set candidates [lsort -integer -index 0 $candidates]
    puts "cones: [llength $candidates] candidate substitutions"

    set chosen {}
    foreach candidate $candidates {
        lassign $candidate unused net target polarity
        set value [expr {$polarity ? $full($net) ^ $mask : $full($net)}]
        if {[signature $database $target] == $value} {
            continue
        }
        set changed [propagate $database $target $value]
        lassign [register_effect $database $new $changed] fixed spoiled
        if {$fixed == 0 || $spoiled > 0} {
            continue
        }
        foreach register $added {
            dict set forced "pin:$register/QN" $mask
        }
        set proved [lindex [prove [list [list $database $target $new $net $polarity]]] 0]
        set forced [dict create]
        if {!$proved} {
            continue
        }
        upvar #0 ::${database}::sig database_sig
        dict for {changed_net changed_value} $changed {
            set database_sig($changed_net) $changed_value
        }
        lappend chosen [list net $target $net $polarity]
        puts "cones: $target from B0 net $net[expr {$polarity ? " inverted" : ""}], $fixed registers mended"
        if {[llength [differing_registers $database $new]] == 0} {
            break
        }
    }

    # A register changed by other means than the new registers, such as a
    # constant, takes B0's D net on its own D pin.
    foreach register [differing_registers $database $new] {
        set net [pin_net $new $register D]
        lappend chosen [list pin $register $net 0]
        puts "cones: $register/D from B0 net $net"
    }
    return $chosen
}

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------
# B0's cone of each patch point and of each new register's D is copied back
# to the first net whose function the database keeps, a register output, a
# port or a partition output. The result is a list of cells {name master
# {pin reference ...} group}, each reference "net NAME" of the database or "new
# NET" of B0, of new flops {name master D}, and of the patch points'
# references. A database net stands in for a B0 net only once proved
# equal, trying those of its signature in the order that cones::rank
# gives, if set.
proc cones::patch_cells {database new added points} {
    upvar #0 ::${database}::driver database_driver ::${new}::driver new_driver \
        ::${new}::master new_master ::${new}::pins new_pins
    variable kept
    variable copied
    variable cells
    variable database_space $database

    # Database nets with their A0 function
    set moved [dict create]
    foreach point $points {
        if {[lindex $point 0] ne "net"} {
            continue
        }
        dict set moved [lindex $point 1] 1
        foreach {inst level} [fanout_pairs $database [lindex $point 1]] {
            foreach {pin net} [set ::${database}::pins($inst)] {
                dict set moved $net 1
            }
        }
    }
    # A net driven by a register, a macro or a port keeps its function
    # whatever the patch changes around it, so it stays usable even where a
    # gate in the patch's fanout also reads it.
    variable alternatives [dict create]
    set kept [dict create]
    set same [dict create]
    upvar #0 ::${database}::master database_master
    foreach net [lsort [array names database_driver]] {
        lassign $database_driver($net) inst pin
        set leaf [expr {$inst eq "port" || [function $database_master($inst) $pin] eq ""}]
        if {$leaf || ![dict exists $moved $net]} {
            dict lappend same [signature $database $net] $net
        }
    }
    dict for {key nets} $same {
        dict set kept $key [lindex $nets 0]
        dict set alternatives [lindex $nets 0] $nets
    }

    set copied [dict create]
    set cells {}
    set references {}
    variable group
    foreach point $points {
        lassign $point kind target net
        set group [expr {$kind eq "net" ? "net" : "pin $target"}]
        set reference [copy_cone $new $net $added]
        if {$kind eq "net" && [lindex $reference 0] ne "new"} {
            error "cones: B0 net $net for $target is not new"
        }
        lappend references $reference
    }
    set flops {}
    set group net
    foreach register $added {
        set data [pin_net $new $register D]
        lappend flops [list $register $new_master($register) [copy_cone $new $data $added]]
    }
    list $cells $flops $references
}

proc cones::copy_cone {new net added} {
    upvar #0 ::${new}::driver driver ::${new}::master masters ::${new}::pins pins
    variable kept
    variable copied
    variable cells
    set key [signature $new $net]
    if {[dict exists $kept $key]} {
        variable alternatives
        variable rank
        variable database_space
        set candidates [dict get $alternatives [dict get $kept $key]]
        if {$rank ne ""} {
            set candidates [{*}$rank $::cones::group $candidates]
        }
        foreach candidate [lrange $candidates 0 3] {
            if {[lindex [prove [list [list $new $net $database_space $candidate 0]]] 0]} {
                return [list net $candidate]
            }
        }
    }
    if {[dict exists $copied $net]} {
        return [list new $net]
    }
    if {![info exists driver($net)]} {
        error "cones: B0 net $net has no driver and no database net of its function"
    }
    lassign $driver($net) inst pin
    if {$inst in $added} {
        return [list flop $inst]
    }
    if {$inst eq "port" || [function $masters($inst) $pin] eq ""} {
        error "cones: B0 net $net from $inst/$pin has no database net of its function"
    }
    dict set copied $net 1
    set references {}
    foreach {cell_pin cell_net} $pins($inst) {
        if {[is_output $masters($inst) $cell_pin]} {
            lappend references $cell_pin [list new $cell_net]
        } else {
            lappend references $cell_pin [copy_cone $new $cell_net $added]
        }
    }
    lappend cells [list $inst $masters($inst) $references $::cones::group]
    return [list new $net]
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Equal signatures are proved by the SAT solver that TRF_B0_SAT names,
# which exits 10 with a solution and 20 with none. Cones are written to
# CNF down to the leaves, with the leaves shared by name.
proc cones::parse_function {text} {
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*+^]|[01]} $text]
    set position 0
    set tree [parse_or $tokens position]
    if {$position != [llength $tokens]} {
        error "cones: cannot read the function $text"
    }
    return $tree
}

proc cones::parse_or {tokens position_name} {
    upvar $position_name position
    set tree [parse_xor $tokens position]
    while {[lindex $tokens $position] eq "+"} {
        incr position
        set tree [list or $tree [parse_xor $tokens position]]
    }
    return $tree
}

proc cones::parse_xor {tokens position_name} {
    upvar $position_name position
    set tree [parse_and $tokens position]
    while {[lindex $tokens $position] eq "^"} {
        incr position
        set tree [list xor $tree [parse_and $tokens position]]
    }
    return $tree
}

proc cones::parse_and {tokens position_name} {
    upvar $position_name position
    set tree [parse_unary $tokens position]
    while {[lindex $tokens $position] eq "*"} {
        incr position
        set tree [list and $tree [parse_unary $tokens position]]
    }
    return $tree
}

proc cones::parse_unary {tokens position_name} {
    upvar $position_name position
    set token [lindex $tokens $position]
    incr position
    switch -- $token {
        "!" { return [list not [parse_unary $tokens position]] }
        "(" {
            set tree [parse_or $tokens position]
            if {[lindex $tokens $position] ne ")"} {
                error "cones: unbalanced function"
            }
            incr position
            return $tree
        }
        "0" - "1" { return [list const $token] }
    }
    list pin $token
}

proc cones::sat_reset {} {
    variable sat_count 1
    variable sat_clauses [list "1 0"]
    variable sat_literal
    variable sat_trees
    array unset sat_literal
    if {![info exists sat_trees]} {
        set sat_trees [dict create]
    }
}

proc cones::sat_gate {kind a b} {
    variable sat_count
    variable sat_clauses
    set v [incr sat_count]
    switch -- $kind {
        and {
            lappend sat_clauses "-$v $a 0" "-$v $b 0" "$v [expr {-$a}] [expr {-$b}] 0"
        }
        or {
            lappend sat_clauses "$v [expr {-$a}] 0" "$v [expr {-$b}] 0" "-$v $a $b 0"
        }
        xor {
            lappend sat_clauses "-$v $a $b 0" "-$v [expr {-$a}] [expr {-$b}] 0" \
                "$v [expr {-$a}] $b 0" "$v $a [expr {-$b}] 0"
        }
    }
    return $v
}

proc cones::sat_tree {tree inputs} {
    switch -- [lindex $tree 0] {
        pin { return [dict get $inputs [lindex $tree 1]] }
        const { return [expr {[lindex $tree 1] ? 1 : -1}] }
        not { return [expr {-[sat_tree [lindex $tree 1] $inputs]}] }
    }
    sat_gate [lindex $tree 0] [sat_tree [lindex $tree 1] $inputs] [sat_tree [lindex $tree 2] $inputs]
}

proc cones::sat_leaf {key} {
    variable sat_literal
    variable sat_count
    variable forced
    variable mask
    if {[dict exists $forced $key]} {
        return [expr {[dict get $forced $key] == $mask ? 1 : -1}]
    }
    if {![info exists sat_literal(leaf,$key)]} {
        set sat_literal(leaf,$key) [incr sat_count]
    }
    return $sat_literal(leaf,$key)
}

proc cones::sat_net {space net} {
    variable sat_literal
    variable sat_trees
    upvar #0 ::${space}::driver driver ::${space}::master masters ::${space}::pins pins ::${space}::alias alias
    if {[info exists sat_literal($space,$net)]} {
        return $sat_literal($space,$net)
    }
    if {[info exists alias($net)]} {
        return [set sat_literal($space,$net) [sat_net $space $alias($net)]]
    }
    switch -- $net {
        "1'b0" { return -1 }
        "1'b1" { return 1 }
    }
    if {![info exists driver($net)]} {
        return [set sat_literal($space,$net) [sat_leaf "port:$net"]]
    }
    lassign $driver($net) inst pin
    if {$inst eq "port"} {
        return [set sat_literal($space,$net) [sat_leaf "port:$pin"]]
    }
    set master $masters($inst)
    if {[function $master $pin] eq ""} {
        return [set sat_literal($space,$net) [sat_leaf "pin:$inst/$pin"]]
    }
    if {![dict exists $sat_trees $master/$pin]} {
        set port [[sta::find_liberty_cell $master] find_liberty_port $pin]
        dict set sat_trees $master/$pin [parse_function [$port function]]
    }
    set inputs [dict create]
    foreach {input input_net} $pins($inst) {
        if {![is_output $master $input]} {
            dict set inputs $input [sat_net $space $input_net]
        }
    }
    set sat_literal($space,$net) [sat_tree [dict get $sat_trees $master/$pin] $inputs]
}

# Pairs {space net space net inverted}; the result has 1 for each pair
# proved equal (or complementary when inverted), 0 for each shown to differ.
proc cones::prove {pairs} {
    variable sat_clauses
    variable sat_count
    set result [lrepeat [llength $pairs] 1]
    set open [lsearch -all -exact $result 1]
    set folder $::env(OBJECTS_DIR)
    while {[llength $open]} {
        sat_reset
        set differences {}
        foreach index $open {
            lassign [lindex $pairs $index] space_a net_a space_b net_b inverted
            set a [sat_net $space_a $net_a]
            set b [sat_net $space_b $net_b]
            lappend differences [sat_gate xor $a [expr {$inverted ? -$b : $b}]]
        }
        lappend sat_clauses "[join $differences { }] 0"
        set cnf $folder/b0_cones.cnf
        set channel [open $cnf w]
        puts $channel "p cnf $sat_count [llength $sat_clauses]"
        puts $channel [join $sat_clauses \n]
        close $channel
        set status [catch {exec {*}$::env(TRF_B0_SAT) $cnf $folder/b0_cones.lrat} output options]
        set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
        if {$code == 20} {
            break
        }
        if {$code != 10} {
            error "cones: the SAT solver gave no answer ($code): [string range $output 0 200]"
        }
        set true [dict create]
        foreach line [split $output \n] {
            if {[string match "v *" $line]} {
                foreach literal [lrange $line 1 end] {
                    if {$literal > 0} {
                        dict set true $literal 1
                    }
                }
            }
        }
        set still {}
        foreach index $open difference $differences {
            if {[dict exists $true $difference]} {
                lset result $index 0
            } else {
                lappend still $index
            }
        }
        if {[llength $still] == [llength $open]} {
            error "cones: the SAT solver's solution shows no difference"
        }
        set open $still
    }
    return $result
}
