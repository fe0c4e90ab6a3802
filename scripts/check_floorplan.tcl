# Floorplan and scan check

set problems 0
set utilization_tolerance 3.0

# The clock tree, long-wire buffers and repair add about 10 points of utilization between
# placement and the final layout, so a placed partition may lie that far below the target
set placement_growth 12.0

# A lockup latch is legalized just outside the 20 um halo in front of the partition pin that it feeds
set lockup_reach 50.0

proc problem {message} {
    puts "check: FAIL $message"
    incr ::problems
}

proc passed {message} {
    puts "check: ok   $message"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return $bterm
}

proc port_centre {name} {
    set bterm [port $name]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port $name is not placed" }
    return [box_centre [$bterm getBBox]]
}

proc pin_centre {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "no pin $name on [$inst getName]" }
    return [box_centre [$iterm getBBox]]
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    return $names
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.01}]
}

# Each port that matches one of the patterns lies on the edge: {west|east x} or {south|north y},
# within the span along it
proc check_pin_side {what patterns edge {span {}}} {
    lassign $edge side at
    set bad {}
    set count 0
    foreach pattern $patterns {
        foreach name [ports_matching $pattern] {
            lassign [port_centre $name] x y
            set box [[port $name] getBBox]
            switch $side {
                west - east {
                    set on [expr {[um [$box xMin]] <= $at + 0.01 && [um [$box xMax]] >= $at - 0.01}]
                    set along $y
                }
                south - north {
                    set on [expr {[um [$box yMin]] <= $at + 0.01 && [um [$box yMax]] >= $at - 0.01}]
                    set along $x
                }
            }
            if {$on && [llength $span]} {
                set on [expr {$along >= [lindex $span 0] && $along <= [lindex $span 1]}]
            }
            if {!$on} { lappend bad $name }
            incr count
        }
    }
    if {[llength $bad]} {
        problem "$what: [llength $bad] of $count pins off the $side edge at $at[expr {[llength $span] ? " between $span" : ""}], such as [lrange $bad 0 4]"
    } else {
        passed "$what: $count pins on the $side edge at $at[expr {[llength $span] ? " between $span" : ""}]"
    }
}

proc check_routing_layers {} {
    set expected [$::tech findLayer $::max_routing_layer]
    if {$expected eq "NULL"} { error "no layer $::max_routing_layer" }
    set level [$expected getRoutingLevel]
    set stored [$::block getMaxRoutingLayer]
    if {$stored != $level} {
        set stored_layer [$::tech findRoutingLayer $stored]
        set stored_name [expr {$stored_layer eq "NULL" ? "unset" : [$stored_layer getName]}]
        problem "routing: the database's top routing layer is $stored_name, the flow's setting is $::max_routing_layer"
    } else {
        passed "routing: top routing layer $::max_routing_layer"
    }
    set high {}
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} { lappend high [$bterm getName] }
            }
        }
    }
    foreach net [$::block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [$wire getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $level} { lappend high [$net getName] }
            }
        }
    }
    if {[llength $high]} {
        problem "routing: pins or grid above $::max_routing_layer on [lsort -unique $high]"
    } else {
        passed "routing: no pin or grid above $::max_routing_layer"
    }
}

# The placed cells over the free core, taps included
proc check_utilization {} {
    set core [$::block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set cells 0.0
    set macros 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    set utilization [expr {100.0 * $cells / ($core_area - $macros)}]
    set target [expr {100.0 * $::target_utilization}]
    set low [expr {$target - $::placement_growth}]
    set high [expr {$target + $::utilization_tolerance}]
    set message [format "utilization: %.1f%% placed, within %.0f%% to %.0f%% for a final %.0f%%" $utilization $low $high $target]
    if {$utilization < $low || $utilization > $high} { problem $message } else { passed $message }
}

# Follows a net through buffers to the scan inputs, latches, block scan inputs and scan outputs that
# it reaches: {flop INST}, {latch INST}, {block INST INDEX} or {port NAME}
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [$inst getMaster]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && ([$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL")} {
                lappend found [list latch $inst]
            } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                lappend found [list block $inst $index]
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [$master getName]] && $pin eq "A"} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return $found
}

# A lockup latch: the kit's cell in any drive strength, since repair may size it up, open while
# its clock is low, with GATE_N on a net that clocks scan flops of the chain's clock, beside the
# block pin that it feeds
proc is_lockup_latch {inst} {
    regsub {_[0-9]+$} $::kit_lockup_latch {} family
    return [string match ${family}_* [[$inst getMaster] getName]]
}

proc check_latch {latch index block_pin} {
    set name [$latch getName]
    if {![is_lockup_latch $latch]} {
        problem "scan: chain $index passes $name, a [[$latch getMaster] getName], not a $::kit_lockup_latch or a larger one"
        return
    }
    set gate [$latch findITerm GATE_N]
    set net [$gate getNet]
    set clocked 0
    if {$net ne "NULL"} {
        set twins [dict values [dict create {*}$::kit_scan_twins]]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] in $twins} { incr clocked }
        }
    }
    if {!$clocked} { problem "scan: the GATE_N of $name clocks no scan flop" }
    if {$block_pin ne "NULL"} {
        lassign [box_centre [$latch getBBox]] x y
        lassign [box_centre [$block_pin getBBox]] pin_x pin_y
        set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
        if {$distance > $::lockup_reach} {
            problem [format "scan: %s is %.1f um from the pin that it feeds, over %.0f" $name $distance $::lockup_reach]
        }
    }
}

proc check_scan {} {
    set twins [dict values [dict create {*}$::kit_scan_twins]]
    set all {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $twins} { dict set all $inst 1 }
    }
    set lengths {}
    if {[info exists ::scan_partition_database]} {
        lassign [block_chain_lengths $::scan_partition_database] master lengths
        puts "check: $master chains of [join [dict values $lengths] {, }] flops in $::scan_partition_database"
    }
    set expected 0
    foreach {clock count} $::scan_chains { incr expected $count }
    set chained {}
    set entered {}
    set latch_count 0
    for {set index 0} {$index < $expected} {incr index} {
        set net [[port "scan_in\[$index\]"] getNet]
        if {$net eq "NULL"} { problem "scan: scan_in\[$index\] is not connected"; continue }
        set chain {}
        set clocks {}
        set latches {}
        set segments {}
        set inside 0
        set previous port
        set end ""
        set broken 0
        while {1} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                problem "scan: chain $index branches or stops after [llength $chain] flops ($next)"
                set broken 1
                break
            }
            lassign [lindex $next 0] kind item pin_index
            if {$previous eq "flop"} {
                set last [[lindex $chain end] getName]
                foreach pattern $::synchronizer_first_stages {
                    if {![string match $pattern $last] || $kind eq "flop"} continue
                    if {$kind eq "port"} {
                        problem "scan: chain $index ends on synchronizer stage $last"
                    } else {
                        problem "scan: chain $index follows synchronizer stage $last with a $kind"
                    }
                }
            }
            if {$previous eq "block" && $kind ni {latch port}} {
                problem "scan: chain $index leaves [lindex $segments end] for a $kind without a lockup latch"
            }
            if {$kind eq "port"} { set end $item; break }
            if {[dict exists $chained $item] && $kind ne "block"} { problem "scan: [$item getName] is on two chains"; set broken 1; break }
            switch $kind {
                flop {
                    dict set chained $item 1
                    lappend chain $item
                    dict set clocks [clock_source [$item findITerm CLK]] 1
                    set net [[$item findITerm Q] getNet]
                }
                latch {
                    dict set chained $item 1
                    lappend latches $item
                    dict set clocks [clock_source [$item findITerm GATE_N]] 1
                    set net [[$item findITerm Q] getNet]
                }
                block {
                    set segment "[$item getName]/$pin_index"
                    if {[dict exists $entered $segment]} { problem "scan: $segment is on two chains"; set broken 1; break }
                    dict set entered $segment 1
                    set block_pin [$item findITerm "scan_in\[$pin_index\]"]
                    if {$previous ne "latch"} {
                        problem "scan: chain $index enters $segment without a lockup latch"
                    } else {
                        check_latch [lindex $latches end] $index $block_pin
                    }
                    lappend segments $segment
                    if {[dict exists $lengths $pin_index]} { incr inside [dict get $lengths $pin_index] }
                    dict set clocks [clock_source [$item findITerm clk]] 1
                    set net [[$item findITerm "scan_out\[$pin_index\]"] getNet]
                    if {$net eq "NULL"} { problem "scan: chain $index stops at the scan_out pin of $segment"; set broken 1; break }
                }
            }
            set previous $kind
        }
        if {$broken} continue
        if {$end ne "scan_out\[$index\]"} {
            problem "scan: chain $index ends on [expr {$end eq {} ? {nothing} : $end}], not scan_out\[$index\]"
            continue
        }
        if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] eq ""} {
            problem "scan: chain $index mixes clocks [dict keys $clocks]"
            continue
        }
        incr latch_count [llength $latches]
        if {[llength $segments]} {
            passed "scan: chain $index on [dict keys $clocks], [llength $chain] flops at the top,\
                [llength $segments] partition chains ($inside flops), [llength $latches] latches, length\
                [expr {[llength $chain] + $inside}], scan_in\[$index\] to scan_out\[$index\]"
        } else {
            passed "scan: chain $index, [llength $chain] flops on [dict keys $clocks], scan_in\[$index\] to scan_out\[$index\]"
        }
        dict lappend per_clock [dict keys $clocks] $index
    }
    foreach {clock count} $::scan_chains {
        set found [expr {[info exists per_clock] && [dict exists $per_clock $clock] ? [llength [dict get $per_clock $clock]] : 0}]
        if {$found != $count} { problem "scan: $found chains on $clock, the flow's setting is $count" }
    }
    set missing [expr {[dict size $all] + $latch_count - [dict size $chained]}]
    if {$missing} {
        problem "scan: $missing of [dict size $all] scan flops are on no chain"
    } else {
        passed "scan: all [dict size $all] scan flops are on a chain"
    }
    set ports [llength [ports_matching {scan_in\[*}]]
    if {$ports != $expected} { problem "scan: $ports scan inputs for $expected chains" }

    # Every chain of every block instance on a chain, and every latch on a chain
    set blocks 0
    set unused {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> pin_index]} continue
            incr blocks
            if {![dict exists $entered "[$inst getName]/$pin_index"]} { lappend unused "[$inst getName]/$pin_index" }
        }
    }
    if {[llength $unused]} {
        problem "scan: [llength $unused] of $blocks partition chains are on no chain, such as [lrange $unused 0 3]"
    } elseif {$blocks} {
        passed "scan: all $blocks partition chains are on a chain, through $latch_count lockup latches"
    }
    set stray {}
    foreach inst [$::block getInsts] {
        if {[is_lockup_latch $inst] && ![dict exists $chained $inst]} { lappend stray [$inst getName] }
    }
    if {[llength $stray]} { problem "scan: [llength $stray] lockup latches on no chain, such as [lrange $stray 0 2]" }

    # No net keeps the name of a port that it is not on
    set named {}
    foreach bterm [$::block getBTerms] {
        set net [$::block findNet [$bterm getName]]
        if {$net ne "NULL" && $net ne [$bterm getNet]} { lappend named [$net getName] }
    }
    if {[llength $named]} {
        problem "names: [llength $named] nets carry the name of a port that they are not on, such as [lrange $named 0 3]"
    } else {
        passed "names: every net named after a port is on that port"
    }
}

proc check_partition {} {
    check_utilization
    set die [$::block getDieArea]
    check_pin_side "east pins" {window_* run_* clk rst_n scan_*} [list east [um [$die xMax]]]
    check_pin_side "low link pins" {low_*} [list south [um [$die yMin]]]
    check_pin_side "high link pins" {high_*} [list north [um [$die yMax]]]

    # Each in[p] stands exactly opposite the neighbour's out[p]
    set bad {}
    for {set bit 0} {$bit < 129} {incr bit} {
        foreach {north south} [list "high_out\[$bit\]" "low_in\[$bit\]" "high_in\[$bit\]" "low_out\[$bit\]"] {
            if {![near [lindex [port_centre $north] 0] [lindex [port_centre $south] 0]]} { lappend bad "$north/$south" }
        }
    }
    if {[llength $bad]} {
        problem "links: [llength $bad] pairs not opposite, such as [lrange $bad 0 3]"
    } else {
        passed "links: every high_out\[p\] over low_in\[p\] and high_in\[p\] over low_out\[p\]"
    }
    check_routing_layers
    check_scan
}

# Sides of a macro that carry signal pins, from its abstract
proc pin_faces {master} {
    set faces {}
    set width [$master getWidth]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMin] <= 0} { dict set faces south 1 }
                if {[$box yMax] >= $height} { dict set faces north 1 }
                if {[$box xMin] <= 0} { dict set faces west 1 }
                if {[$box xMax] >= $width} { dict set faces east 1 }
            }
        }
    }
    return [dict keys $faces]
}

# Whether every pin on a face of the master is unconnected or driven by a tie cell
proc face_constant {inst face} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set on_face 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                switch $face {
                    south { if {[$box yMin] <= 0} { set on_face 1 } }
                    north { if {[$box yMax] >= $height} { set on_face 1 } }
                    west { if {[$box xMin] <= 0} { set on_face 1 } }
                    east { if {[$box xMax] >= $width} { set on_face 1 } }
                }
            }
        }
        if {!$on_face} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $::kit_tie_cell} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    return 1
}

# The strip beside a placed face, in um, turned with the instance
proc face_strip {inst face depth} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set turned $face
    if {$orient in {MX R180} && $face in {north south}} { set turned [expr {$face eq "north" ? "south" : "north"}] }
    if {$orient in {MY R180} && $face in {east west}} { set turned [expr {$face eq "east" ? "west" : "east"}] }
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    # Along the face, the strip spans the face's pins and the depth beyond them on each side
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set on_face [switch $turned {
            south { expr {[um [$pin yMin]] <= $y0 + 0.001} }
            north { expr {[um [$pin yMax]] >= $y1 - 0.001} }
            west { expr {[um [$pin xMin]] <= $x0 + 0.001} }
            east { expr {[um [$pin xMax]] >= $x1 - 0.001} }
        }]
        if {!$on_face} continue
        if {$turned in {south north}} {
            lappend low [um [$pin xMin]]
            lappend high [um [$pin xMax]]
        } else {
            lappend low [um [$pin yMin]]
            lappend high [um [$pin yMax]]
        }
    }
    if {[llength $low]} {
        set low [expr {[tcl::mathfunc::min {*}$low] - $depth}]
        set high [expr {[tcl::mathfunc::max {*}$high] + $depth}]
        if {$turned in {south north}} {
            set x0 [expr {max($x0, $low)}]
            set x1 [expr {min($x1, $high)}]
        } else {
            set y0 [expr {max($y0, $low)}]
            set y1 [expr {min($y1, $high)}]
        }
    }
    switch $turned {
        south { return [list $x0 [expr {[um [$box yMin]] - $depth}] $x1 [um [$box yMin]]] }
        north { return [list $x0 [um [$box yMax]] $x1 [expr {[um [$box yMax]] + $depth}]] }
        west { return [list [expr {[um [$box xMin]] - $depth}] $y0 [um [$box xMin]] $y1] }
        east { return [list [um [$box xMax]] $y0 [expr {[um [$box xMax]] + $depth}] $y1] }
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}

proc inside_core {strip} {
    lassign $strip x0 y0 x1 y1
    set core [$::block getCoreArea]
    return [expr {$x0 >= [um [$core xMin]] - 0.001 && $y0 >= [um [$core yMin]] - 0.001 && \
        $x1 <= [um [$core xMax]] + 0.001 && $y1 <= [um [$core yMax]] + 0.001}]
}

proc check_top {} {
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }

    # Orientations as planned
    foreach {name orientation} $::macro_orientations {
        set inst [instance $name]
        if {[$inst getOrient] ne $orientation} {
            problem "orientation: $name is [$inst getOrient], planned $orientation"
        } else {
            passed "orientation: $name $orientation"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { problem "orientation: $name is not fixed" }
    }
    if {[llength $macros] != [llength $::macro_orientations] / 2} {
        problem "orientation: [llength $macros] macros placed, [expr {[llength $::macro_orientations] / 2}] planned"
    }

    # Spacing between SRAMs and from SRAMs to partitions, and the channels between partitions
    set srams [lmap inst $macros { expr {[[$inst getMaster] getName] in $::sram_masters ? $inst : [continue]} }]
    foreach a $macros {
        foreach b $macros {
            if {[string compare [$a getName] [$b getName]] >= 0} continue
            if {[[$a getMaster] getName] eq "hcm_partition" && [[$b getMaster] getName] eq "hcm_partition"} continue
            set boxa [$a getBBox]
            set boxb [$b getBBox]
            set gap_x [um [expr {max([$boxb xMin] - [$boxa xMax], [$boxa xMin] - [$boxb xMax])}]]
            set gap_y [um [expr {max([$boxb yMin] - [$boxa yMax], [$boxa yMin] - [$boxb yMax])}]]
            set gap [expr {max($gap_x, $gap_y)}]
            if {$gap < $::macro_spacing - 0.01} {
                problem [format "spacing: %s and %s are %.1f um apart, under %.0f" [$a getName] [$b getName] $gap $::macro_spacing]
            }
        }
    }
    set partitions [lmap index {0 1 2 3} { instance u_partition_$index }]
    for {set index 0} {$index < 3} {incr index} {
        set low [[lindex $partitions $index] getBBox]
        set high [[lindex $partitions [expr {$index + 1}]] getBBox]
        set gap [um [expr {[$high yMin] - [$low yMax]}]]
        if {$gap > $::channel + 0.01 || $gap < 0 || [$high xMin] != [$low xMin]} {
            problem [format "channel: u_partition_%d to %d is %.2f um, at most %.0f in one column" $index [expr {$index + 1}] $gap $::channel]
        } else {
            passed [format "channel: u_partition_%d to %d is %.2f um" $index [expr {$index + 1}] $gap]
        }
    }
    passed "spacing: checked [llength $macros] macros against $::macro_spacing um"

    # Keep-outs: no cell within the halo of a face with pins, and the halo inside the core
    set cells {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend cells [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
        }
    }
    foreach inst $macros {
        foreach face [pin_faces [$inst getMaster]] {
            set strip [face_strip $inst $face $::halo]
            if {![inside_core $strip]} {
                problem "keep-out: the $face pin face of [$inst getName] has less than $::halo um to the core edge"
                continue
            }
            # A face whose pins are all unconnected or tied needs no routing room: its tie cells
            # may stand in the halo, with the taps of their rows, and nothing else
            set constant [face_constant $inst $face]
            set intruders {}
            set ties 0
            foreach cell $cells {
                if {![overlaps $strip [lrange $cell 0 3]]} continue
                set master [[[$::block findInst [lindex $cell 4]] getMaster] getName]
                if {$constant && $master in [list $::kit_tie_cell $::kit_tap_cell]} {
                    incr ties
                } else {
                    lappend intruders [lindex $cell 4]
                }
            }
            if {$constant} {
                passed "keep-out: the $face face of [$inst getName] carries only constants, $ties tie and tap cells in its halo"
            }
            if {[llength $intruders]} {
                problem "keep-out: [llength $intruders] cells within $::halo um of the $face face of [$inst getName], such as [lrange $intruders 0 2]"
            }
        }
    }
    passed "keep-out: halos of $::halo um beside the pins of every pin face checked"

    # Pin sides
    set die [$::block getDieArea]
    set west [um [$die xMin]]
    set south [um [$die yMin]]
    check_pin_side "west pins" {clk pclk rst_n presetn apb_* scan_*} [list west $west]
    set channel_low [um [[[lindex $partitions 1] getBBox] yMax]]
    set channel_high [um [[[lindex $partitions 2] getBBox] yMin]]
    check_pin_side "clock pin" {clk} [list west $west] [list $channel_low $channel_high]
    set corner_reach 150.0
    set hits_west {}
    set hits_south {}
    set bad {}
    foreach name [ports_matching hit_*] {
        lassign [port_centre $name] x y
        set box [[port $name] getBBox]
        if {[near [um [$box xMax]] $::notch_x] && $y >= $::notch_y && $y <= $::notch_y + $corner_reach} {
            lappend hits_west $name
        } elseif {[near [um [$box yMax]] $::notch_y] && $x >= $::notch_x && $x <= $::notch_x + $corner_reach} {
            lappend hits_south $name
        } else {
            lappend bad $name
        }
    }
    if {[llength $bad] || ![llength $hits_west] || ![llength $hits_south]} {
        problem "hit pins: [llength $bad] off the notch's inner edges near its corner, such as [lrange $bad 0 3]"
    } else {
        passed "hit pins: [llength $hits_west] on the notch's west edge, [llength $hits_south] on its south edge, within $corner_reach um of the corner"
    }
    set column_east [um [[[lindex $partitions 0] getBBox] xMax]]
    set hub [list $column_east [expr {$column_east + $::hub_width}]]
    check_pin_side "point pins" {point_*} [list south $south] $hub

    # Each partition's in[p] opposite its neighbour's out[p]
    set bad 0
    for {set index 0} {$index < 3} {incr index} {
        set low [lindex $partitions $index]
        set high [lindex $partitions [expr {$index + 1}]]
        for {set bit 0} {$bit < 129} {incr bit} {
            foreach {lower upper} [list "high_out\[$bit\]" "low_in\[$bit\]" "high_in\[$bit\]" "low_out\[$bit\]"] {
                if {![near [lindex [pin_centre $low $lower] 0] [lindex [pin_centre $high $upper] 0]]} { incr bad }
            }
        }
    }
    if {$bad} { problem "links: $bad pins not opposite their neighbour's" } else { passed "links: every link pin opposite its neighbour's" }

    check_routing_layers
    check_scan
}

# Anything that can't be read or found fails the check
if {[catch {
    source flow/lib/load.tcl
    source flow/lib/scan.tcl
    if {[info exists ::env(CHECK_SETTINGS)]} {
        puts "check: settings from $::env(CHECK_SETTINGS)"
        source $::env(CHECK_SETTINGS)
    }
    set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_place.odb"}]
    puts "check: reading $database"
    if {![file exists $database]} { error "no database $database" }
    read_libraries {slow}
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no block in $database" }
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    switch $level {
        hcm_partition { check_partition }
        hcm { check_top }
        default { error "no rules for level $level" }
    }
} message]} {
    puts "check: FAIL could not complete: $message"
    exit 1
}

if {$problems} {
    puts "check: $level failed with $problems problems"
    exit 1
}
puts "check: $level passed"
exit 0
