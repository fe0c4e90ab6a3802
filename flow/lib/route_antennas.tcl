# Antenna rounds after detailed routing, fill and supplies

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/guides.tcl
source flow/$level/backend.tcl

open_stage $build/5_route_detailed.odb
source flow/$level/clock.tcl
# The level's own settings for this stage: the partition is placed with a site of padding on each
# side of every cell, the top with padding on its tie cells alone
set route_global_padding 1
if {[file exists flow/$level/route_antennas.tcl]} { source flow/$level/route_antennas.tcl }
if {$route_global_padding} { set_placement_padding -global -left 1 -right 1 }
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# ANTENNA_ROUNDS, when make sets it, overrides the level's number of rounds (0: fill only)
if {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne ""} { set antenna_rounds $::env(ANTENNA_ROUNDS) }

# Each antenna round routes in short passes of this many router iterations (through the guides
# iterations, before the slow stubborn ones), the nets on the remaining markers losing their
# wires between passes (flow/lib/guides.tcl)
set antenna_route_iterations 5
set antenna_route_passes 3

# Gate pins over a ratio in a check_antennas report: the pins whose area ratio on some layer
# exceeds the ratio that the rule requires
proc violating_pins {report} {
    set pins {}
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s+Pin:\s+(\S+)\s} $line -> pin]} { continue }
        if {[regexp {(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind ratio]} { continue }
        if {[regexp {Required ratio:\s+([0-9.]+)} $line -> required] && $required > 0 && $ratio > $required} {
            dict set pins $pin 1
        }
    }
    close $stream
    return [dict keys $pins]
}

# Guides for a diode's pin: the net keeps the global routes that the route followed, and gains
# boxes on li1, met1 and met2 over the gcells from its gate to the diode, so that the router joins
# the diode inside the guides
proc guide_diode {net gate diode} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set a [$gate getBBox]
    set b [$diode getBBox]
    set box [list [expr {min([$a xMin], [$b xMin])}] [expr {min([$a yMin], [$b yMin])}] \
        [expr {max([$a xMax], [$b xMax])}] [expr {max([$a yMax], [$b yMax])}]]
    # Widen the box to whole gcells
    lassign $box x0 y0 x1 y1
    set gx0 0; set gy0 0; set gx1 [lindex $xs end]; set gy1 [lindex $ys end]
    foreach x $xs { if {$x <= $x0} { set gx0 $x } }
    foreach x [lreverse $xs] { if {$x >= $x1} { set gx1 $x } }
    foreach y $ys { if {$y <= $y0} { set gy0 $y } }
    foreach y [lreverse $ys] { if {$y >= $y1} { set gy1 $y } }
    if {$gx1 <= $gx0} { set gx1 [expr {$gx0 + [lindex $xs 1] - [lindex $xs 0]}] }
    if {$gy1 <= $gy0} { set gy1 [expr {$gy0 + [lindex $ys 1] - [lindex $ys 0]}] }
    foreach name {li1 met1 met2} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::Rect x $gx0 $gy0 $gx1 $gy1] 0
    }
}

# A diode beside each such gate, on the nearest free sites of its own row or the rows next to it,
# with a site of room on each side as the placement padding asks. Nothing else moves, so the
# router goes back only to the nets that gain a diode, inside their old guides and the diode's.
# repair_antennas, with every other cell locked, stopped OpenROAD (signal 11 in setDiodeLoc) on
# the partition's layout; on the top's, its jumpers sent the router back to 21,000 markers.
proc place_diodes {pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set width [$master getWidth]
    set first_row [lindex [$block getRows] 0]
    set site_width [[$first_row getSite] getWidth]
    set height [[$first_row getSite] getHeight]
    # Rows by their y: a row cut by macros is several segments {xmin xmax orientation}
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        dict lappend rows [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row getOrient]]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    # Every row that an instance covers, so that a macro's rows are taken too
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach y $row_ys {
            if {$y >= [$box yMax]} break
            if {$y + $height > [$box yMin]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
        }
    }
    set count 0
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "route: no pin $pin" }
        set inst [$iterm getInst]
        # Search from the pin itself, which for a macro lies on its edge, and from the row under it
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set base [lindex $row_ys 0]
        foreach y $row_ys { if {$y <= $pin_y} { set base $y } }
        set place ""
        foreach shift {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 22 24 26 28 30 35 40 45 50 60 70 80 100 120 140 160 200} {
            foreach rows_away {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8} {
                set y [expr {$base + $rows_away * $height}]
                if {![dict exists $rows $y]} continue
                foreach want [list [expr {[$pin_box xMax] + (2 + $shift) * $site_width}] [expr {[$pin_box xMin] - $width - (2 + $shift) * $site_width}]] {
                    foreach segment [dict get $rows $y] {
                        lassign $segment row_x0 row_x1 orientation
                        set x [expr {$row_x0 + (($want - $row_x0) / $site_width) * $site_width}]
                        if {$x < $row_x0 || $x + $width > $row_x1} continue
                        set low [expr {$x - 2 * $site_width}]
                        set high [expr {$x + $width + 2 * $site_width}]
                        set free 1
                        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                            if {[lindex $span 0] < $high && [lindex $span 1] > $low} { set free 0; break }
                        }
                        if {$free} { set place [list $x $y $orientation]; break }
                    }
                    if {$place ne ""} break
                }
                if {$place ne ""} break
            }
            if {$place ne ""} break
        }
        if {$place eq ""} { puts "route: no free site near $pin"; continue }
        lassign $place x y orientation
        set diode [odb::dbInst_create $block $master "antenna_route_[incr count]"]
        $diode setOrient $orientation
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        foreach diode_iterm [$diode getITerms] {
            if {[[$diode_iterm getMTerm] getSigType] eq "SIGNAL"} { $diode_iterm connect [$iterm getNet] }
        }
        dict lappend taken $y [list $x [expr {$x + $width}]]
        guide_diode [$iterm getNet] $inst $diode
        dict lappend ::round_diodes [[$iterm getNet] getName] [$diode getName]
    }
    return $count
}

# Between passes: a net that is still on a marker after its first pass loses the diodes that this
# round gave it, so that it is routed as it was before, in widened guides. The antenna check then
# names it again. In run R6 a dense neighbourhood of the partition kept one new diode's net
# shorted through every pass.
set ::round_diodes {}
proc drop_stuck_diodes {marked} {
    set block [ord::get_db_block]
    set dropped 0
    foreach name $marked {
        if {![dict exists $::round_diodes $name]} continue
        foreach diode [dict get $::round_diodes $name] {
            set inst [$block findInst $diode]
            if {$inst ne "NULL"} { odb::dbInst_destroy $inst; incr dropped }
        }
        dict unset ::round_diodes $name
    }
    puts "route: $dropped diodes taken off again from nets still on markers"
}

# Repair what still breaks the antenna rules and route the changed nets again. The nets that gain
# a diode lose their wires and keep their guides, widened by a gcell, with boxes added for the
# diode; every other net keeps its wires, so the router starts from the routed layout. Global routing is not run again:
# in a freshly read database it rebuilt every net's guides, and the route then started over
# (33,936 markers in run R5).
set round 0
while {[set violations [check_antennas -report_file $build/5_route_round.antenna.rpt]] && $round < $antenna_rounds} {
    incr round
    set pins [violating_pins $build/5_route_round.antenna.rpt]
    # Nets held against repair (the top's H-tree) take diodes too
    set held {}
    foreach net [[ord::get_db_block] getNets] { if {[$net isDoNotTouch]} { lappend held $net; $net setDoNotTouch 0 } }
    set placed [place_diodes $pins]
    foreach net $held { $net setDoNotTouch 1 }
    set nets {}
    foreach pin $pins {
        set iterm [[ord::get_db_block] findITerm $pin]
        set net [$iterm getNet]
        dict set nets [$net getName] $net
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        widen_guides $net
    }
    puts "route: round $round, $violations nets break the antenna rules, diodes beside $placed of their [llength $pins] gates"
    global_connect
    check_placement -verbose
    set markers [route_in_passes $build/5_route.drc.rpt $antenna_route_iterations $antenna_route_passes route drop_stuck_diodes]
}
set violations [check_antennas -report_file $build/5_route.antenna.rpt]
puts "route: $violations nets break the antenna rules"

if {!$round} { set markers 0 }
puts "route: $markers detailed-routing violations after the antenna rounds"

# Fill the empty sites and connect every supply pin
filler_placement $fill_cells
check_placement -verbose
global_connect

# A level's own checks of the routed layout
if {[file exists flow/$level/route_checks.tcl]} { source flow/$level/route_checks.tcl }

# A layout with markers left is kept under another name, so that make never takes it as the
# stage's result
if {$markers} {
    write_db $build/5_route_markers.odb
    error "route: $markers detailed-routing violations, see $build/5_route.drc.rpt; layout in $build/5_route_markers.odb"
}
write_db $build/5_route.odb
report_utilization route
