# Hand-off views of a routed level

source flow/lib/load.tcl

proc fail {message} {
    puts "handoff: FAIL $message"
    exit 1
}

foreach name {HANDOFF_CORNER HANDOFF_MODE HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

source scripts/level_session.tcl
source flow/lib/abstract_pins.tcl

# One corner and one task a session, since a mode's constraints can't be taken back once they are
# read. HANDOFF_MODE view writes the timing view (and at the slow corner the netlists and the
# abstract); func and shift write the constraints of that mode.
set role $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
if {$mode ni {view func shift}} { fail "HANDOFF_MODE $mode is none of view, func, shift" }
# A routed database other than the level's own, such as an ECO's top
if {[info exists ::env(HANDOFF_BUILD)]} { set build $::env(HANDOFF_BUILD) }
set corner [open_final $role]
file mkdir $out

# Constraints of a mode as sign-off reads them
if {$mode ne "view"} {
    read_signoff_mode $mode
    write_sdc -no_timestamp -digits 4 $out/$level.$mode.$corner.sdc
    puts "handoff: wrote $out/$level.$mode.$corner.sdc"
    exit 0
}

# The timing view takes the flow's functional constraints, which leave scan_en free, so that the
# scan pins keep their arcs, as in the partition's own views. The driving cells are skipped,
# because write_timing_model would fold them into every arc, and the top's constraints have no
# switch for that.
set ::timing_view 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
set failed [catch { read_constraints func } message]
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
if {$failed} { fail "reading the functional constraints: $message" }
read_spef $final_spef

# Update the timing first. Written straight after the reads, the view's clock-to-output arcs came out
# about 0.04 ns shorter than after a full update, which is what the flow's own views take.
sta::worst_slack_cmd max

# The clock is propagated, so the view carries the level's own insertion delay
write_timing_model -scene $role -library_name ${design_top}_$corner -cell_name $design_top $out/${design_top}_$corner.lib
puts "handoff: wrote $out/${design_top}_$corner.lib"
if {$role ne "slow"} { exit 0 }

# Netlists, with and without the supply pins
write_verilog $out/$design_top.v
write_verilog -include_pwr_gnd $out/${design_top}_power.v
puts "handoff: wrote $out/$design_top.v and $out/${design_top}_power.v"

# Rectangles that make up the outline: a slab between two successive corner heights, split at
# the vertical edges that cross it. A notch leaves its slabs narrower.
set corners [outline_corners [ord::get_db_block]]
set heights [lsort -integer -unique [lmap point $corners { lindex $point 1 }]]
set outline {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set crossings {}
    foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && min($ay, $by) <= $low && max($ay, $by) >= $high} { lappend crossings $ax }
    }
    foreach {left right} [lsort -integer $crossings] { lappend outline [list $left $low $right $high] }
}

# Abstract with every used layer obstructed, cut to the outline, so that a notch stays free for
# the block that fills it, and with the antenna gate areas on its inputs
set lef $out/$design_top.lef
write_abstract_lef -bloat_occupied_layers $lef

# Gate areas of the cells on each input's net, no diffusion areas, and one obstruction over the
# whole outline on each layer, as in the level's own views; the cut below then frees the notch
write_port_pins $out/$design_top.pins
puts [exec python3 scripts/sram_views.py --lef $lef --pins $out/$design_top.pins --cells $kit_cell_lef]
file delete $out/$design_top.pins
set stream [open $lef]
set text [read $stream]
close $stream
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set result {}
set in_obstruction 0
foreach line [split $text "\n"] {
    if {[string trim $line] eq "OBS"} { set in_obstruction 1 }
    if {[string trim $line] eq "END"} { set in_obstruction 0 }
    if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        lappend result $line
        continue
    }
    foreach piece $outline {
        lassign [lmap value $piece { expr {$value / double($dbu)} }] left low right high
        set cut [list [expr {max($x0, $left)}] [expr {max($y0, $low)}] [expr {min($x1, $right)}] [expr {min($y1, $high)}]]
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx0 < $cx1 && $cy0 < $cy1} { lappend result [format "%sRECT  %g %g %g %g ;" $indent {*}$cut] }
    }
}
set stream [open $lef w]
puts -nonewline $stream [join $result "\n"]
close $stream
puts "handoff: wrote $lef, outline [llength $outline] rectangles"
