# Latency balancing across clock gates

# The group of a clock sink: the clock gate above it, or "free" for a register on the ungated tree
proc clock_group_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm GATE_N] }
    if {$iterm eq "NULL"} { return free }
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return free }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return free }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *clkp* $master]} { return [[$driver getInst] getName] }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} { return free }
    }
    return free
}

# Groups below each pin of the clock network, from the clk port down to the registers and gates
proc clock_cones {net {groups_var ""}} {
    upvar #0 ::clock_cone_of cone_of
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match *clkp* $name]} {
            set groups [list [$inst getName]]
        } elseif {[$master isSequential]} {
            set groups [list free]
        } elseif {[regexp {__(clk)?(buf|dlybuf|inv)} $name]} {
            set output ""
            foreach candidate [$inst getITerms] { if {[$candidate isOutputSignal]} { set output $candidate } }
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set groups [clock_cones [$output getNet]]
        } else {
            continue
        }
        set cone_of($iterm) $groups
        foreach group $groups { if {$group ni $found} { lappend found $group } }
    }
    return $found
}

# The pins where each group's own part of the network begins: {group {iterm ...}}
proc clock_group_roots {clock_port} {
    array unset ::clock_cone_of
    set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    clock_cones $net
    set roots {}
    foreach iterm [array names ::clock_cone_of] {
        set groups $::clock_cone_of($iterm)
        if {[llength $groups] != 1} continue
        set driver_net [$iterm getNet]
        set shared 0
        foreach other [$driver_net getITerms] {
            if {[info exists ::clock_cone_of($other)] && $::clock_cone_of($other) ne $groups} { set shared 1 }
        }
        if {[llength [$driver_net getBTerms]]} { set shared 1 }
        if {$shared} { dict lappend roots [lindex $groups 0] $iterm }
    }
    return $roots
}

# Mean latency of each group's registers at the named corner
proc clock_group_means {corner} {
    set sums {}
    set latencies [::clock_arrival::latencies]
    dict for {clock pins} $latencies {
        dict for {pin corners} $pins {
            set group [clock_group_of [sta::sta_to_db_inst [$pin instance]]]
            dict lappend sums $group [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return [dict map {group values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# Delays each group that arrives early by the longest cell that does not overshoot the latest
# group, a few rounds, so that every group's mean lands within the tolerance of the latest one.
# Each cell is placed beside its loads and legalized before the next round measures.
# cells: {master delay_ns ...}
proc balance_clock_groups {clock_port corner cells tolerance rounds} {
    set added 0
    set cells [lsort -real -decreasing -stride 2 -index 1 $cells]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means [clock_group_means $corner]
        set target [tcl::mathfunc::max {*}[dict values $means]]
        set roots [clock_group_roots $clock_port]
        set inserted 0
        dict for {group mean} $means {
            set gap [expr {$target - $mean}]
            if {$gap <= $tolerance || ![dict exists $roots $group]} continue
            set best ""
            foreach {master delay} $cells {
                if {$delay <= $gap + $tolerance / 3} { set best $master; break }
            }
            if {$best eq ""} continue
            set by_net {}
            foreach iterm [dict get $roots $group] { dict lappend by_net [[$iterm getNet] getName] $iterm }
            dict for {net iterms} $by_net {
                set x 0.0
                set y 0.0
                foreach iterm $iterms {
                    lassign [instance_centre [$iterm getInst]] ix iy
                    set x [expr {$x + $ix / [llength $iterms]}]
                    set y [expr {$y + $iy / [llength $iterms]}]
                }
                set pins [lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
                insert_buffer -buffer_cell $best -load_pins $pins -buffer_name clock_balance -location [list $x $y]
                incr inserted
            }
            puts [format "clock: round %d, %s %.3f ns early, %s" $round $group $gap $best]
        }
        incr added $inserted
        if {!$inserted} break
        detailed_placement
    }
    estimate_parasitics -placement
    set means [clock_group_means $corner]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    puts [format "clock: %d balancing cells, group means within %.3f ns at %s" $added $spread $corner]
    return $added
}

# Moves the registers whose clock pin's slew (the worst loaded corner) is over the limit onto a
# leaf buffer of their own net's, one buffer a net
proc leaf_buffer_slow_sinks {limit buffer} {
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set nets {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && ![$net isDoNotTouch]} { dict set nets [$net getName] $net }
    }
    foreach net [dict values $nets] {
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_clock_sink $iterm]} {
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {![llength $pins]} continue
        insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clock_leaf
        puts "cts: [llength $pins] registers of [$net getName] moved onto a leaf buffer"
    }
    estimate_parasitics -placement
    return [dict size $nets]
}
