# Top mends on the routed and repaired layout, after the ECO: a repeater on each clock net whose far
# loads are over the slew limit, and a site of room beside cells that abut a neighbour too closely.
# The ECO's repair leaves clock nets alone, and its legalization knows no rule between two cells'
# nitride poly cut shapes, so both come here, as one scripted round on the routed database.
# Reads 5_eco.odb, writes 5_mend.odb.

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/report_tree.tcl
source flow/lib/guides.tcl
source flow/lib/antennas.tcl
source flow/lib/htree.tcl
source flow/$level/backend.tcl

# Clock pins whose slew at the slow corner is over this threshold (the limit is 0.75 ns, the
# constraints' set_max_transition) get a repeater in front of them. The loads near the driver of
# such a net stay on it; the far ones, over the threshold, move to repeaters, one for each group of
# them within mend_group_span of each other (a leaf and its diode), placed halfway to the driver.
set mend_clock_slew 0.70
set mend_group_span 50.0
set mend_repeater sky130_fd_sc_hd__clkbuf_16

# The repeaters delay their leaves, and hold paths into those leaves' registers lose as much: a
# second round repairs hold below this margin at the fast corner on the first round's extraction.
set mend_hold_margin 0.03

# Cells that abut a neighbour too closely, as {cell neighbour}: the cell is legalized again with a
# site of room on the neighbour's side. The pairs come from a sign-off DRC report of this layout
# (npc.2, nitride poly cut spacing, 0.27 um, seen between an o21ai_1 and an and2_0 abutting in
# one row), and name the cells of one layout only: a pair that no longer abuts fails the stage.
# Sign-off S16 of run R16 found npc.2 at (994.60, 368.32) um, where _36960_ (o21ai_1) abuts
# _36799_ (and2_0) on its right: the top's placement is run R14's, whose sign-off found the same.
set mend_spacing {{_36960_ _36799_}}

open_stage $build/5_eco.odb
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
set block [ord::get_db_block]
set_session_corner
set ::clock_tree_built 1

# Extraction runs in a session of its own (flow/lib/extract.tcl)
proc extract_and_read {database tag} {
    exec env LEVEL=$::level THREADS=$::env(THREADS) EXTRACT_DB=$database EXTRACT_OUT=$::build/mend_$tag \
        openroad -no_init -exit flow/lib/extract.tcl >& $::build/mend_$tag.log
    foreach corner $::session_corners { read_spef -corner $corner $::build/mend_${tag}_$corner.spef }
}

proc worst_slacks {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    return [list $setup $hold]
}

# Clock nets with load pins over the threshold at the slow corner: {net {iterm ...}}
proc slow_clock_loads {threshold} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} continue
            if {[get_property $pin slew_max] > $threshold} { dict lappend found [$net getName] $iterm }
        }
    }
    return $found
}

proc report_slow_clock_loads {stage threshold} {
    set found [slow_clock_loads $threshold]
    set count 0
    dict for {name iterms} $found {
        foreach iterm $iterms {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            puts [format "mend: %s: %s on %s, slew %.3f ns at slow" $stage [get_full_name $pin] $name [get_property $pin slew_max]]
            incr count
        }
    }
    return $count
}

# A round opens the routed layout to edits: fill out, the guides saved, the global router
# listening. Returns the names of the cells before the edits.
proc open_round {} {
    remove_fillers
    set ::saved_guides [save_guides]
    global_route -start_incremental
    set before {}
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
    return $before
}

# A round closes: the new cells and the moved ones are legalized while every other cell stays
# where it is, their nets are routed again (the other nets keep their guides and wires), the
# layout is filled, written as 5_mend_TAG.odb, extracted and its parasitics read.
proc close_round {before moved tag} {
    set block [ord::get_db_block]
    set changed $moved
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
    puts "mend: $tag: [llength $changed] cells added or moved"
    set nets [cell_nets $changed]
    destroy_wires [dict values $nets]
    global_route -end_incremental
    set restored [restore_guides $::saved_guides $nets]
    puts "mend: $tag: [dict size $nets] nets routed again, $restored keep their guides and wires"
    set route_log $::build/5_mend_${tag}_route.log
    if {[catch {tee -file $route_log [list detailed_route -output_drc $::build/5_mend_$tag.drc.rpt -verbose 1]} message]} {
        set named [access_failures $route_log]
        if {[llength $named]} { set message "$message at [join $named {, }]" }
        error "mend: $tag: detailed routing stopped: $message"
    }
    set markers [count_markers $::build/5_mend_$tag.drc.rpt]
    puts "mend: $tag: $markers detailed-routing violations"
    if {$markers} {
        write_db $::build/5_mend_markers.odb
        error "mend: $tag: $markers detailed-routing violations, see $::build/5_mend_$tag.drc.rpt"
    }
    filler_placement $::fill_cells
    global_connect
    write_db $::build/5_mend_$tag.odb
    extract_and_read $::build/5_mend_$tag.odb $tag
    lassign [worst_slacks] setup hold
    puts [format "mend: %s: worst setup %.3f ns at slow, worst hold %.3f ns at fast" $tag $setup $hold]
    return $hold
}

# Far loads in groups: each load joins the first group whose first load lies within span um
proc group_loads {iterms span} {
    set groups {}
    foreach iterm $iterms {
        lassign [terminal_centre $iterm] x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [terminal_centre [lindex $groups $i 0]] gx gy
            if {abs($x - $gx) + abs($y - $gy) <= $span} {
                lset groups $i [concat [lindex $groups $i] [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $iterm] }
    }
    return $groups
}

read_constraints func
extract_and_read $build/5_eco.odb before
lassign [worst_slacks] setup hold
puts [format "mend: routed top, worst setup %.3f ns at slow, worst hold %.3f ns at fast" $setup $hold]
set over [report_slow_clock_loads before $mend_clock_slew]
puts "mend: $over clock pins over [format %.2f $mend_clock_slew] ns; [sta::max_slew_violation_count] pins over their slew limit at slow"

# Round 1: the repeaters and the room beside the listed cells
set far_loads [slow_clock_loads $mend_clock_slew]
set before [open_round]
set repeaters 0
dict for {name iterms} $far_loads {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "mend: clock net $name has no driver" }
    lassign [terminal_centre $driver] dx dy
    foreach group [group_loads $iterms $mend_group_span] {
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [terminal_centre $iterm] lx ly
            set x [expr {$x + $lx / [llength $group]}]
            set y [expr {$y + $ly / [llength $group]}]
        }
        set location [list [expr {($dx + $x) / 2.0}] [expr {($dy + $y) / 2.0}]]
        set pins [lmap iterm $group { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
        insert_buffer -buffer_cell $mend_repeater -load_pins $pins -buffer_name clock_repeater -location $location
        incr repeaters
        puts [format "mend: repeater for %s of %s at (%.1f, %.1f) um" \
            [join [lmap iterm $group { string cat [[$iterm getInst] getName] }] {, }] $name {*}$location]
    }
}
set spaced {}
foreach pair $mend_spacing {
    lassign $pair name neighbour_name
    set inst [$block findInst $name]
    set neighbour [$block findInst $neighbour_name]
    if {$inst eq "NULL" || $neighbour eq "NULL"} { error "mend: no cell $name or $neighbour_name in this layout" }
    set box [$inst getBBox]
    set other [$neighbour getBBox]
    if {[$box yMin] != [$other yMin] || ([$box xMax] != [$other xMin] && [$box xMin] != [$other xMax])} {
        error "mend: $name does not abut $neighbour_name in one row; the list belongs to another layout"
    }
    set side [expr {[$box xMax] == [$other xMin] ? "-right" : "-left"}]
    set_placement_padding -instances [list $name] $side 1
    lappend spaced $inst
}
puts "mend: $repeaters repeaters, [llength $spaced] cells to space"
set hold [close_round $before $spaced clock]
set routed clock
foreach pair $mend_spacing {
    lassign $pair name neighbour_name
    set box [[$block findInst $name] getBBox]
    set other [[$block findInst $neighbour_name] getBBox]
    set gap [expr {[$box yMin] != [$other yMin] ? 1.0 : max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]) / 1000.0}]
    puts [format "mend: %s at (%.2f, %.2f) um, %s from %s" $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box yMin] != [$other yMin] ? "in another row" : [format "%.2f um" $gap]}] $neighbour_name]
    if {$gap <= 0} { error "mend: $name still abuts $neighbour_name" }
}

# Round 2: hold, on the first round's extraction
if {$hold < $mend_hold_margin} {
    set before [open_round]
    repair_timing -hold -hold_margin $mend_hold_margin -verbose
    set hold [close_round $before {} hold]
    set routed hold
}

set over [report_slow_clock_loads after $mend_clock_slew]
puts "mend: $over clock pins over [format %.2f $mend_clock_slew] ns; [sta::max_slew_violation_count] pins over their slew limit at slow"
report_check_types -max_slew -violators > $build/5_mend.slew.rpt
report_hold mend $build/5_mend.hold.rpt

# The new wires can break the antenna rules: antenna rounds as after the ECO, each in a session of
# its own. The final stage times their result.
lassign [antenna_rounds $build/5_mend_$routed.odb $build/5_mend.odb 2 mend $build/mend_antenna_round] \
    antenna_round left markers
if {$markers} { error "mend: $markers detailed-routing violations in antenna round $antenna_round" }
puts "mend: $left nets break the antenna rules after $antenna_round antenna rounds"
