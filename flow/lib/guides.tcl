# Routing a few changed nets on a routed database, in a session of its own
#
# The router keeps the wires of every net whose guides are unchanged. A global route in a freshly
# read database gives every net new guides, and the router then routes the whole level again
# (33,936 markers in run R5's partition, 37,000 in run R4's ECO); so the guides of the unchanged
# nets are saved before such a global route and put back after it.

# Every net's guides: {net {{layer via_layer xmin ymin xmax ymax congested jumper connected} ...}}
proc save_guides {} {
    set saved {}
    foreach net [[ord::get_db_block] getNets] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
                [$guide isConnectedToTerm]]
        }
        dict set saved [$net getName] $guides
    }
    return $saved
}

# Puts the saved guides back on every net that still exists and is not in the list of changed
# nets; returns how many nets got their old guides
proc restore_guides {saved changed} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set restored 0
    dict for {name guides} $saved {
        if {[dict exists $changed $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1 congested jumper connected
            set layer [$tech findLayer $layer]
            set via [expr {$via eq "" ? $layer : [$tech findLayer $via]}]
            set new [odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] $congested]
            if {$jumper} { $new setIsJumper 1 }
            if {$connected} { $new setIsConnectedToTerm 1 }
        }
        incr restored
    }
    return $restored
}

# Gives a net that is to be routed again room beside its old guides: a copy of each guide widened
# by one gcell on every side, on its own layer, within the die. In its old guides alone the new
# route of a net beside a new diode found its tracks taken by wires that the router kept.
proc widen_guides {net} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
            [expr {max([$die xMin], [$box xMin] - $step_x)}] [expr {max([$die yMin], [$box yMin] - $step_y)}] \
            [expr {min([$die xMax], [$box xMax] + $step_x)}] [expr {min([$die yMax], [$box yMax] + $step_y)}]]
    }
    foreach entry $boxes {
        lassign $entry layer via x0 y0 x1 y1
        if {$via eq "NULL"} { set via $layer }
        odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] 0
    }
    return [llength $boxes]
}

# The nets named on the router's markers in its report
proc marker_nets {report} {
    set nets {}
    if {![file exists $report]} { return {} }
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
        }
    }
    close $stream
    return [dict keys $nets]
}

# Detailed routing in short passes: the router keeps the wires of the nets that it was not given,
# so a new route that finds its guides full stays shorted to them (25 markers through the
# router's stubborn iterations in a trial on run R5's partition, and 39 after a second pass that
# routed the marked nets again in their old guides, and 20 after two passes in widened guides;
# routing the 393 nets around those markers again as well began from 5,917). After each pass the
# nets on the remaining markers lose their wires and are routed again in widened guides, once
# the optional command between has seen their names. Returns the markers left.
proc route_in_passes {report iterations passes stage {between ""}} {
    set pass 0
    while 1 {
        incr pass
        detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
        set marked [marker_nets $report]
        puts "$stage: pass $pass, [llength $marked] nets on the router's markers"
        if {![llength $marked] || $pass >= $passes} break
        if {$between ne ""} { $between $marked }
        foreach name $marked {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            widen_guides $net
        }
    }
    # Markers that the passes leave go to the router's full schedule, stubborn iterations and all,
    # with every other net's wires in place
    if {[llength $marked]} {
        puts "$stage: the passes left markers on [llength $marked] nets, routing on with the full schedule"
        detailed_route -output_drc $report -verbose 1
    }
    set markers 0
    if {[file exists $report]} {
        set stream [open $report]
        foreach line [split [read $stream] "\n"] { if {[string match "violation type:*" $line]} { incr markers } }
        close $stream
    }
    return $markers
}
