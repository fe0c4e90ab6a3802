# ECO 1 procedures

# Release cells stay where they are: every cell of the database but the ECO's own is locked around a
# legalization, and its place is checked after it
proc lock_cells {skip} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $skip [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Places of the named cells, to prove later that none moved: {name {x y orient}}
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set places [$inst getName] [list $x $y [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

# Counts the release cells that moved and the ones that are gone, against an earlier cell_places
proc moved_cells {places} {
    set block [ord::get_db_block]
    set moved {}
    set removed {}
    set resized {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend removed $name; continue }
        lassign [$inst getLocation] x y
        if {$x != [lindex $place 0] || $y != [lindex $place 1] || [$inst getOrient] ne [lindex $place 2]} {
            lappend moved $name
        }
        if {[[$inst getMaster] getName] ne [lindex $place 3]} { lappend resized $name }
    }
    return [list $moved $removed $resized]
}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

# The net that an input port's logic reads: the port buffer's output where the flow buffered the port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco1: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "eco1: port $name has no net" }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]] && [string match input* [$inst getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm [string map {"\\[" "[" "\\]" "]"} $pin]] }
    if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
    return $iterm
}

# A cell's pin named by a key of the cone description: register/PIN or register/PIN[bit]
proc key_iterm {key} {
    set slash [string last / $key]
    set register [string range $key 0 [expr {$slash - 1}]]
    set pin [string range $key [expr {$slash + 1}] end]
    if {![dict exists $::register_names $register]} { error "eco1: no register $register in the database" }
    set inst [[ord::get_db_block] findInst [dict get $::register_names $register]]
    if {$inst eq "NULL"} { error "eco1: no cell [dict get $::register_names $register]" }
    return [find_iterm $inst $pin]
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The signal nets on the named cells, and whether any of them has a pin of a release cell
proc touched_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}

# The worst setup slack at slow and hold slack at fast, on the parasitics read
proc worst_slacks {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]
    return [list $setup $hold $setup_tns $hold_tns]
}

proc step_time {name started} {
    puts [format "eco1: %s took %d s" $name [expr {[clock seconds] - $started}]]
}

# Cell area and density of the rows without fill, tap and diode cells
proc logic_density {} {
    set block [ord::get_db_block]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [$box dx] / 1000.0 * [$box dy] / 1000.0}]
    }
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
        if {[$master getName] in $::fill_cells} continue
        set area [expr {$area + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    }
    return [list $area [expr {100.0 * $area / $rows}]]
}

# Detailed routing of a database in sessions of its own (eco/eco1_route.tcl). A try that stops on
# DRT-1231 (a pin without an access point) is made again with the wires of every net on the named
# cells destroyed, as the antenna rounds do (flow/lib/antennas.tcl). Returns {markers tries}.
proc route_sessions {database out log_prefix} {
    set rewire {}
    for {set try 1} {1} {incr try} {
        set log ${log_prefix}_try_$try.log
        if {![catch {exec env ECO1_ROUTE_IN=$database ECO1_ROUTE_OUT=$out ECO1_REWIRE=[join $rewire] \
                openroad -no_init -exit eco/eco1_route.tcl >& $log} message]} break
        set named [access_failures $log]
        set new [lmap cell $named { expr {$cell in $rewire ? [continue] : $cell} }]
        if {$try > 3 || ![llength $new]} { error "eco1: detailed routing failed, see $log" }
        lappend rewire {*}$new
        puts "eco1: detailed routing stopped on DRT-1231 at [join $new {, }]; routing their nets anew"
    }
    set markers ""
    set stream [open $log]
    foreach line [split [read $stream] "\n"] { regexp {^eco1_route: (\d+) markers$} $line -> markers }
    close $stream
    if {$markers eq ""} { error "eco1: the routing session wrote no summary, see $log" }
    return [list $markers $try]
}

# Extraction of a database at every corner in a session of its own (flow/lib/extract.tcl), and the
# parasitics read into this session
proc extract_and_read {database tag} {
    exec env LEVEL=$::level THREADS=$::env(THREADS) EXTRACT_DB=$database EXTRACT_OUT=$::build/$tag \
        openroad -no_init -exit flow/lib/extract.tcl >& $::build/$tag.log
    foreach corner $::session_corners { read_spef -corner $corner $::build/${tag}_$corner.spef }
}

# The port that clocks a pin, traced back through every cell of one input (buffers, inverters and the
# tree's delay cells) and through clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match *clkp* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# Cells that the resizer dropped on a macro or its halo go to the nearest point outside it, so that
# the legalizer, which moves a cell a few hundred sites at most, finds a site for them
proc leave_macros {insts halo} {
    set block [ord::get_db_block]
    set margin [expr {round($halo * 1000)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set core [$block getCoreArea]
    set moved 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set choices [list [list [expr {$x - $x0}] [expr {$x0 - [[$inst getMaster] getWidth]}] $y] \
                [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x [expr {$y0 - [[$inst getMaster] getHeight]}]] \
                [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
            set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
            set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    return $moved
}

# Takes out the fill cells within reach of each cell's place (8 um and a row by default), so that the
# legalizer finds sites beside it; returns the names of the fill cells taken out
proc open_room {insts {reach 8000} {rows 1}} {
    set block [ord::get_db_block]
    set row [[lindex [$block getRows] 0] getBBox]
    set height [expr {[$row yMax] - [$row yMin]}]
    set boxes {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $reach}] [expr {$y - $rows * $height}] [expr {$x + $reach}] [expr {$y + ($rows + 1) * $height}]]
    }
    set removed {}
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $removed
}

# Legalizes with the cells outside skip locked. Where the legalizer finds no site for a cell, the fill
# around it is taken out twice as far and the legalization is run again. Returns the fill cells taken
# out.
proc legalize {skip log_prefix {displacement {}}} {
    set block [ord::get_db_block]
    set removed {}
    set reach 8000
    set rows 1
    for {set try 1} {1} {incr try} {
        set locked [lock_cells $skip]
        set command [expr {[llength $displacement] ? [list detailed_placement -max_displacement $displacement] : {detailed_placement}}]
        set failed [catch {tee -file ${log_prefix}_$try.log $command} message]
        unlock_cells $locked
        if {!$failed} break
        set stuck {}
        set stream [open ${log_prefix}_$try.log]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {DPL-0035\]\s+(\S+)} $line -> name] && [$block findInst $name] ne "NULL"} { lappend stuck [$block findInst $name] }
        }
        close $stream
        if {$try > 4 || ![llength $stuck]} { error "eco1: legalization failed ($message), see ${log_prefix}_$try.log" }
        set reach [expr {$reach * 2}]
        incr rows
        set opened [open_room $stuck $reach $rows]
        lappend removed {*}$opened
        puts "eco1: no site for [llength $stuck] cells; [llength $opened] more fill cells taken out within [expr {$reach / 1000}] um and $rows rows"
    }
    return $removed
}

# Moves each cell to the nearest bin of 25 um and eight rows whose cells, the release's and the
# patch's, stay under the density limit (a fraction of the rows' area). Around the merger the release
# fills its rows to half and more; new cells packed on top of that brought the detailed router to
# 41,000 markers that it cleared by a tenth an iteration. Returns the number of cells moved.
proc spread_cells {insts limit} {
    set block [ord::get_db_block]
    set row [[lindex [$block getRows] 0] getBBox]
    set bin_height [expr {8 * ([$row yMax] - [$row yMin])}]
    set bin_width 25000
    set moving {}
    foreach inst $insts { dict set moving $inst 1 }

    # Room in every bin: the rows' area times the limit, less the cells that stay
    set room {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set j [expr {[$box yMin] / $bin_height}]
        for {set i [expr {[$box xMin] / $bin_width}]} {$i * $bin_width < [$box xMax]} {incr i} {
            set overlap [expr {min([$box xMax], ($i + 1) * $bin_width) - max([$box xMin], $i * $bin_width)}]
            dict incr room "$i $j" [expr {round($limit * $overlap / 1000.0 * [$box dy] / 1000.0)}]
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin_width}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin_height}]"
        if {[dict exists $room $key]} { dict incr room $key [expr {-round([$master getWidth] / 1000.0 * [$master getHeight] / 1000.0)}] }
    }

    # Nearest bin with room, ring by ring, the largest cells first
    set order [lsort -integer -decreasing -index 0 [lmap inst $insts {
        list [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}] $inst }]]
    set moved 0
    foreach entry $order {
        set inst [lindex $entry 1]
        set master [$inst getMaster]
        set area [expr {round(([$master getWidth] + 920) / 1000.0 * [$master getHeight] / 1000.0 + 0.5)}]
        lassign [$inst getLocation] x y
        set home_i [expr {$x / $bin_width}]
        set home_j [expr {$y / $bin_height}]
        set found ""
        for {set ring 0} {$ring < 40 && $found eq ""} {incr ring} {
            set best ""
            set best_distance 1e18
            for {set i [expr {$home_i - $ring}]} {$i <= $home_i + $ring} {incr i} {
                for {set j [expr {$home_j - $ring}]} {$j <= $home_j + $ring} {incr j} {
                    if {max(abs($i - $home_i), abs($j - $home_j)) != $ring} continue
                    set key "$i $j"
                    if {![dict exists $room $key] || [dict get $room $key] < $area} continue
                    set distance [expr {hypot(($i + 0.5) * $bin_width - $x, ($j + 0.5) * $bin_height - $y)}]
                    if {$distance < $best_distance} { set best $key; set best_distance $distance }
                }
            }
            set found $best
        }
        if {$found eq ""} { error "eco1: no bin with room within 40 bins of [$inst getName]" }
        dict incr room $found [expr {-$area}]
        lassign $found i j
        if {$i != $home_i || $j != $home_j} {
            # Land inside the bin, on the side toward the planned place
            set x [expr {max($i * $bin_width, min($x, ($i + 1) * $bin_width - [$master getWidth]))}]
            set y [expr {max($j * $bin_height, min($y, ($j + 1) * $bin_height - [$master getHeight]))}]
            $inst setLocation $x $y
            incr moved
        }
    }
    return $moved
}

# Pins of every net, to find the nets that a patch or a repair touches
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    }
    return $pins
}
