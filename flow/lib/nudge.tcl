# Moves the cell named in NUDGE_CELL (as the database writes it) on a routed database by a few sites
# along its row, to the nearest free place that is not beside its old neighbours, and writes NUDGE_OUT. A
# detailed-routing round that stopped on DRT-1231 (a pin without an access point, on the top of run
# R8: the reset pin of a flop) runs again on the result; its router mends the
# moved cells' wires.

source flow/lib/load.tcl
source flow/$level/backend.tcl
open_stage $::env(NUDGE_IN)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Whether the box is free of every other cell
proc box_free {x0 y0 x1 y1 self} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $self} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { return 0 }
    }
    return 1
}

foreach name [list $::env(NUDGE_CELL)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "nudge: no cell $name" }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set moved 0
    # Two to eight sites away, east then west, with a free site on both sides of the new place
    foreach step {2 -2 3 -3 4 -4 6 -6 8 -8} {
        set nx [expr {$x + $step * $site_width}]
        if {[box_free [expr {$nx - $site_width}] $y [expr {$nx + $width + $site_width}] [expr {$y + $height}] $inst]} {
            $inst setLocation $nx $y
            puts [format "nudge: %s moved by %d sites to x %.2f um" $name $step [expr {$nx / 1000.0}]]
            set moved 1
            break
        }
    }
    if {!$moved} { error "nudge: no free place within eight sites of $name" }
}
check_placement -verbose
write_db $::env(NUDGE_OUT)
