# Scripted clock H-tree

proc terminal_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# The hardened blocks of a master with their clock pins, from south to north: {inst iterm x y ...}
proc clock_taps {master_name clock_pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set iterm [$inst findITerm $clock_pin]
        if {$iterm eq "NULL"} { error "htree: [$inst getName] has no pin $clock_pin" }
        lassign [terminal_centre $iterm] x y
        lappend found [list $inst $iterm $x $y]
    }
    return [lsort -real -index 3 $found]
}

# Rows as {xMin yMin xMax yMax orientation site_width}, in um
proc row_boxes {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site [expr {[[$row getSite] getWidth] / 1000.0}]
        lappend rows [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] [$row getOrient] $site]
    }
    return $rows
}

# Rows that reach x (or begin within 50 um east of it) with their middle within count rows of y
proc rows_around {rows x y count} {
    set found {}
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x0 > $x + 50 || $x1 < $x + 50} continue
        if {abs(($y0 + $y1) / 2 - $y) <= $count * ($y1 - $y0)} { lappend found $row }
    }
    if {![llength $found]} { error "htree: no row reaches ($x, $y)" }
    return $found
}

# The row in which the master's pin, at x in the row's orientation, lies nearest y
proc row_for_pin {rows x y master_name pin_name} {
    set master [[ord::get_db] findMaster $master_name]
    set box [[lindex [[$master findMTerm $pin_name] getMPins] 0] getBBox]
    set offset [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set best ""
    set distance 1e9
    foreach row [rows_around $rows $x $y 3] {
        lassign $row x0 y0 x1 y1 orientation
        if {$x > $x1} continue
        set pin_y [expr {$orientation in {MX FS R180 S} ? $y0 + $height - $offset : $y0 + $offset}]
        if {abs($pin_y - $y) < $distance} {
            set distance [expr {abs($pin_y - $y)}]
            set best $row
        }
    }
    if {$best eq ""} { error "htree: no row for $pin_name near ($x, $y)" }
    return $best
}

# Boxes of the fixed instances (taps, macros) that overlap the band from y0 to y1
proc fixed_boxes {y0 y1} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        set by0 [expr {[$box yMin] / 1000.0}]
        set by1 [expr {[$box yMax] / 1000.0}]
        if {$by1 <= $y0 + 0.001 || $by0 >= $y1 - 0.001} continue
        lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
    }
    return $boxes
}

# The least x at or east of start, on the sites of every named row, where a cell of the width
# overlaps no fixed instance in any of them. All buffers of the tree then share one x.
proc common_free_x {rows start width} {
    set blockers {}
    foreach row $rows {
        lappend blockers [fixed_boxes [lindex $row 1] [lindex $row 3]]
    }
    lassign [lindex $rows 0] x0 y0 x1 y1 orientation site
    set x [expr {$x0 + ceil(($start - $x0) / $site - 1e-6) * $site}]
    for {set step 0} {$step < 2000} {incr step} {
        set clear 1
        foreach row $rows boxes $blockers {
            lassign $row rx0 ry0 rx1
            if {$x < $rx0 - 0.001 || $x + $width > $rx1 + 0.001} { set clear 0; break }
            if {abs(fmod($x - $rx0, $site)) > 0.001 && abs(fmod($x - $rx0, $site) - $site) > 0.001} {
                error "htree: rows do not share the site grid at x $x"
            }
            foreach box $boxes {
                lassign $box bx0 bx1
                if {$x < $bx1 - 0.001 && $x + $width > $bx0 + 0.001} { set clear 0; break }
            }
            if {!$clear} break
        }
        if {$clear} { return $x }
        set x [expr {$x + $site}]
    }
    error "htree: no common free site east of $start"
}

# Places a new instance fixed in the anchor's row, at the first free site east of it
proc place_beside {name master_name anchor} {
    set box [$anchor getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set x [expr {[$box xMax] / 1000.0}]
    set row [row_for_pin [row_boxes] $x $y $master_name A]
    set width [expr {[[[ord::get_db] findMaster $master_name] getWidth] / 1000.0}]
    return [place_buffer $name $master_name $row [common_free_x [list $row] $x $width]]
}

# Places a buffer fixed at the first free site east of x, in the row level with the net's port,
# with its input on that net
proc place_at_edge {name master_name net x clearance} {
    set port [lindex [$net getBTerms] 0]
    lassign [terminal_centre $port] port_x port_y
    set start [expr {$x + $clearance}]
    set rows [row_boxes]
    set row [row_for_pin $rows $start $port_y $master_name A]
    set width [expr {[[[ord::get_db] findMaster $master_name] getWidth] / 1000.0}]
    set buffer [place_buffer $name $master_name $row [common_free_x [list $row] $start $width]]
    [$buffer findITerm A] connect $net
    puts [format "clock: %s at (%.2f, %.2f), %.1f um from port %s" $name [expr {[[$buffer getBBox] xMin] / 1000.0}] \
        [expr {[[$buffer getBBox] yMin] / 1000.0}] [pin_distance $port [$buffer findITerm A]] [$port getName]]
    return $buffer
}

# Manhattan distance between two terminals' centres
proc pin_distance {from to} {
    lassign [terminal_centre $from] x0 y0
    lassign [terminal_centre $to] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Places a buffer on the row with the row's own orientation. place_inst -origin put a buffer
# mirrored into an unmirrored row once, with its supply pins on the opposite rails, so the
# location is set directly and checked.
proc place_buffer {name master row x} {
    lassign $row x0 y0 x1 y1 orientation
    place_inst -name $name -cell $master -location [list $x $y0] -status PLACED
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y0 * 1000)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box yMin] != round($y0 * 1000) || [$inst getOrient] ne $orientation} {
        error "htree: $name is not on its row at $y0 with orientation $orientation"
    }
    return $inst
}

proc connect_new_net {name driver loads} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "htree: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $driver connect $net
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    return $net
}

# Builds the H-tree from the clock port to the clock pin of each of the four blocks: a root level
# with the trunk from the port, two branch points, each midway between a pair of blocks' clock
# pins, and a tap beside each pin. Every buffer stands on one x east of the pins, so the root to
# branch and branch to tap wires run straight north and south, and each level sees the same wire.
# Returns {root net, buffers, nets, loads taken off the port net}.
proc build_htree {port_name block_master block_clock_pin master clearance} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} { error "htree: no port $port_name" }
    set port_net [$port getNet]
    lassign [terminal_centre $port] port_x port_y
    set taps [clock_taps $block_master $block_clock_pin]
    if {[llength $taps] != 4} { error "htree: [llength $taps] blocks of $block_master, the tree serves four" }

    # Points of the tree: branch points midway between pairs of pins, the root midway between them
    set tap_y [lmap tap $taps { lindex $tap 3 }]
    set pin_x [tcl::mathfunc::max {*}[lmap tap $taps { lindex $tap 2 }]]
    set branch_y [list [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2}] [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2}]]
    set root_y [expr {([lindex $branch_y 0] + [lindex $branch_y 1]) / 2}]
    set root_reach [expr {([lindex $branch_y 1] - [lindex $branch_y 0]) / 2}]
    set branch_reach [expr {([lindex $tap_y 1] - [lindex $tap_y 0]) / 2}]

    # One x east of the pins, free in every row near the points
    set rows [row_boxes]
    set start [expr {$pin_x + $clearance}]
    set near {}
    foreach y [concat $root_y $branch_y $tap_y] { lappend near {*}[rows_around $rows $start $y 6] }
    set width [expr {[[[ord::get_db] findMaster $master] getWidth] / 1000.0}]
    set x [common_free_x [lsort -unique $near] $start $width]

    # Rows chosen level by level, so that each buffer's input lies the level's reach from the
    # driver's output. The rows' pitch and orientation leave about a micrometre either way.
    set buffers {}
    set row [row_for_pin $rows $x $root_y $master X]
    dict set buffers root [place_buffer htree_root $master $row $x]
    set root_out [lindex [terminal_centre [[dict get $buffers root] findITerm X]] 1]
    foreach side {0 1} sign {-1 1} {
        set row [row_for_pin $rows $x [expr {$root_out + $sign * $root_reach}] $master A]
        dict set buffers branch_$side [place_buffer htree_branch_$side $master $row $x]
        set branch_out [lindex [terminal_centre [[dict get $buffers branch_$side] findITerm X]] 1]
        foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] tap_sign {-1 1} {
            set row [row_for_pin $rows $x [expr {$branch_out + $tap_sign * $branch_reach}] $master A]
            dict set buffers tap_$index [place_buffer htree_tap_$index $master $row $x]
        }
    }
    dict for {level inst} $buffers {
        set box [$inst getBBox]
        puts [format "clock: H-tree %s %s at (%.2f, %.2f) %s" $level $master [expr {[$box xMin] / 1000.0}] \
            [expr {[$box yMin] / 1000.0}] [$inst getOrient]]
    }

    # Nets: the port drives only the root; the loads that it had go back to the caller
    set loads {}
    foreach iterm [$port_net getITerms] {
        lappend loads $iterm
        $iterm disconnect
    }
    [[dict get $buffers root] findITerm A] connect $port_net
    set nets {}
    dict set nets root [connect_new_net clk_htree_root [[dict get $buffers root] findITerm X] \
        [list [[dict get $buffers branch_0] findITerm A] [[dict get $buffers branch_1] findITerm A]]]
    foreach side {0 1} {
        set loads_here [list [[dict get $buffers tap_[expr {2 * $side}]] findITerm A] [[dict get $buffers tap_[expr {2 * $side + 1}]] findITerm A]]
        dict set nets branch_$side [connect_new_net clk_htree_branch_$side [[dict get $buffers branch_$side] findITerm X] $loads_here]
    }
    foreach tap $taps index {0 1 2 3} {
        set iterm [lindex $tap 1]
        set loads [lmap load $loads { expr {$load eq $iterm ? [continue] : $load} }]
        dict set nets tap_$index [connect_new_net clk_htree_tap_$index [[dict get $buffers tap_$index] findITerm X] [list $iterm]]
    }

    # Lengths along the tree, between the pins' centres
    set root [dict get $buffers root]
    puts [format "clock: H-tree trunk %.1f um from the port to the root" [pin_distance $port [$root findITerm A]]]
    foreach side {0 1} {
        set branch [dict get $buffers branch_$side]
        puts [format "clock: H-tree root to branch_%d %.1f um" $side [pin_distance [$root findITerm X] [$branch findITerm A]]]
        foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
            set tap [dict get $buffers tap_$index]
            set iterm [lindex $taps $index 1]
            puts [format "clock: H-tree branch_%d to tap_%d %.1f um, tap to %s/%s %.1f um" $side $index \
                [pin_distance [$branch findITerm X] [$tap findITerm A]] [[$iterm getInst] getName] $block_clock_pin \
                [pin_distance [$tap findITerm X] $iterm]]
        }
    }
    return [list [dict get $nets root] $buffers $nets $loads]
}

# Midway between early and late arrival of the clock at each block's clock pin: {inst {corner ns}}
proc tap_arrivals {block_master block_clock_pin} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach tap [clock_taps $block_master $block_clock_pin] {
        set name [[lindex $tap 0] getName]
        set pin [sta::find_pin $name/$block_clock_pin]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict size $found]} { error "htree: no clock arrives at $name/$block_clock_pin" }
        dict for {clock corners} $found {
            dict for {corner time} $corners { dict set arrivals $name $corner [sta::time_sta_ui $time] }
        }
    }
    return $arrivals
}

# Writes the tap arrivals at each corner and fails where they spread by more than the limit,
# unless told only to report
proc report_taps {stage file block_master block_clock_pin limit {enforce 1}} {
    set arrivals [tap_arrivals $block_master $block_clock_pin]
    set stream [open $file w]
    set corners [dict keys [lindex [dict values $arrivals] 0]]
    set failed {}
    set result {}
    foreach corner $corners {
        set times [lmap {name corners} $arrivals { dict get $corners $corner }]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%s: taps at %s %s, mean %.3f ns, spread %.3f ns (limit %.2f)" $stage $corner \
            [join [lmap {name corners} $arrivals { format "%s %.3f" $name [dict get $corners $corner] }] ", "] \
            $mean $spread $limit]
        puts $line
        puts $stream $line
        if {$spread > $limit} { lappend failed $corner }
        dict set result $corner $mean
    }
    close $stream
    if {[llength $failed] && $enforce} { error "$stage: tap arrivals spread over $limit ns at $failed" }
    return $result
}

# Fails unless every net of the H-tree still joins exactly its own driver and loads, as built.
# Antenna diodes may join them.
proc check_htree {stage port_name block_master block_clock_pin} {
    set block [ord::get_db_block]
    set expected [list \
        [[$block findBTerm $port_name] getNet] {htree_root/A} \
        [$block findNet clk_htree_root] {htree_root/X htree_branch_0/A htree_branch_1/A clock_registers_root/A clock_gates_root/A} \
        [$block findNet clk_htree_branch_0] {htree_branch_0/X htree_tap_0/A htree_tap_1/A} \
        [$block findNet clk_htree_branch_1] {htree_branch_1/X htree_tap_2/A htree_tap_3/A}]
    foreach tap [clock_taps $block_master $block_clock_pin] index {0 1 2 3} {
        lappend expected [$block findNet clk_htree_tap_$index] \
            [list htree_tap_$index/X "[[lindex $tap 0] getName]/$block_clock_pin"]
    }
    foreach {net pins} $expected {
        if {$net eq "NULL"} { error "$stage: an H-tree net is missing" }
        set found {}
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                incr diodes
                continue
            }
            lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set found [lsort $found]
        if {$diodes} { puts "$stage: H-tree net [$net getName] carries $diodes antenna diodes" }
        if {$found ne [lsort $pins]} { error "$stage: H-tree net [$net getName] joins $found, built as [lsort $pins]" }
    }
    puts "$stage: the H-tree nets join their own buffers and taps only"
}

# Names of the H-tree's nets, from the port's trunk to the taps
proc htree_net_names {port_name} {
    return [list $port_name clk_htree_root clk_htree_branch_0 clk_htree_branch_1 \
        clk_htree_tap_0 clk_htree_tap_1 clk_htree_tap_2 clk_htree_tap_3]
}

# Guide boxes of a via stack over a pin's gcell, from the pin's layer to met5, as
# {layer via_layer x0 y0 x1 y1 on_pin}
proc stack_guides {gx gy tile first_layer} {
    set layers {li1 met1 met2 met3 met4 met5}
    set boxes {}
    set started 0
    foreach layer $layers next [concat [lrange $layers 1 end] met5] {
        if {$layer eq $first_layer} { set started 1 }
        if {!$started} continue
        lappend boxes [list $layer $next [expr {$gx * $tile}] [expr {$gy * $tile}] [expr {($gx + 1) * $tile}] \
            [expr {($gy + 1) * $tile}] [expr {$layer eq $first_layer}]]
    }
    return $boxes
}

# Replaces the global router's guides of the H-tree's trunk, root and branch nets by its own: a
# via stack over each pin's gcell, and between the driver and each load only met4 along the two
# columns and met5 along the two rows of their gcells. The global router routes these nets as any
# other and wanders onto met2 and met3 where it is crowded; the detailed router keeps to the
# guides, so the tree is laid on met4 and met5.
proc guide_htree {port_name} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set tile [$block getGCellTileSize]
    foreach name [lrange [htree_net_names $port_name] 0 3] {
        set net [$block findNet $name]
        set pins {}
        foreach bterm [$net getBTerms] {
            lassign [terminal_centre $bterm] x y
            lappend pins [list 1 met3 $x $y]
        }
        foreach iterm [$net getITerms] {
            lassign [terminal_centre $iterm] x y
            set layer [expr {[[[$iterm getInst] getMaster] isBlock] ? "met3" : "li1"}]
            lappend pins [list [$iterm isOutputSignal] $layer $x $y]
        }
        set boxes {}
        set gcells {}
        foreach pin [lsort -integer -decreasing -index 0 $pins] {
            lassign $pin driver layer x y
            set gx [expr {int(floor($x * 1000 / $tile))}]
            set gy [expr {int(floor($y * 1000 / $tile))}]
            foreach box [stack_guides $gx $gy $tile $layer] { dict set boxes $box 1 }
            lappend gcells [list $gx $gy]
        }
        lassign [lindex $gcells 0] dx dy
        foreach load [lrange $gcells 1 end] {
            lassign $load lx ly
            set x0 [expr {min($dx, $lx) * $tile}]
            set x1 [expr {(max($dx, $lx) + 1) * $tile}]
            set y0 [expr {min($dy, $ly) * $tile}]
            set y1 [expr {(max($dy, $ly) + 1) * $tile}]
            foreach column [list $dx $lx] {
                dict set boxes [list met4 met4 [expr {$column * $tile}] $y0 [expr {($column + 1) * $tile}] $y1 0] 1
            }
            foreach row [list $dy $ly] {
                dict set boxes [list met5 met5 $x0 [expr {$row * $tile}] $x1 [expr {($row + 1) * $tile}] 0] 1
            }
        }
        $net clearGuides
        foreach box [dict keys $boxes] {
            lassign $box layer via x0 y0 x1 y1 on_pin
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            if {$on_pin} { $guide setIsConnectedToTerm 1 }
        }
        puts "route: [dict size $boxes] guides of the H-tree net $name, met4 and met5 alone between its pins"
    }
}
