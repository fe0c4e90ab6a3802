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
