# Soft blockages over the macro channels

# Covers the gap between every two macros that face each other across less than the limit, over
# the span where they overlap. The rows in such a gap lie between two halos, and logic placed
# there fills the channel's tracks with its own wires, so that the nets that must pass it
# overflow. The blockages are soft: the placer keeps cells out, and repair may still put
# buffers there.
proc block_macro_channels {limit} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set count 0
    foreach first $boxes {
        lassign $first name ax0 ay0 ax1 ay1
        foreach second $boxes {
            lassign $second other bx0 by0 bx1 by1
            if {$name eq $other} continue
            set gap {}
            if {$bx0 >= $ax1 && $bx0 - $ax1 < $limit * $dbu && min($ay1, $by1) > max($ay0, $by0)} {
                set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            } elseif {$by0 >= $ay1 && $by0 - $ay1 < $limit * $dbu && min($ax1, $bx1) > max($ax0, $bx0)} {
                set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            }
            if {![llength $gap]} continue
            set blockage [odb::dbBlockage_create $block {*}$gap]
            $blockage setSoft
            incr count
            puts [format "floorplan: soft blockage between %s and %s, (%.2f, %.2f) to (%.2f, %.2f)" $name $other \
                {*}[lmap value $gap { expr {$value / double($dbu)} }]]
        }
    }
    return $count
}
