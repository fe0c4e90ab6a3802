# Timing ECO on the routed database

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/guides.tcl
source flow/$level/backend.tcl
source flow/$level/eco.tcl

source flow/lib/antennas.tcl
# Antenna rounds after the repair rounds, each with its own detailed routing
if {![info exists eco_antenna_rounds]} { set eco_antenna_rounds 2 }

open_stage $build/5_route.odb
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
# The partition's input diodes stand held at a site of room from held cells and keep no padding
# of their own (flow/lib/global_route.tcl); a padding is not kept in the database
set input_diodes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match input_diode_* [$inst getName]]} { lappend input_diodes [sta::find_instance [$inst getName]] }
}
if {[llength $input_diodes]} { set_placement_padding -instances $input_diodes -left 0 -right 0 }
set block [ord::get_db_block]

# Extract a database in a session of its own, and read its parasitics
proc extract_database {database tag} {
    exec env LEVEL=$::level THREADS=$::env(THREADS) EXTRACT_DB=$database EXTRACT_OUT=$::build/eco_$tag \
        openroad -no_init -exit flow/lib/extract.tcl >& $::build/eco_$tag.log
}

proc read_parasitics {tag} {
    foreach corner $::session_corners { read_spef -corner $corner $::build/eco_${tag}_$corner.spef }
}

proc worst_slacks {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    return [list $setup $hold]
}

# Cells and their masters, to find what a round adds or resizes
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# Pins over their slew and capacitance limits at the slow corner, on the parasitics now read; a
# level repairs them only where its settings ask for it
if {![info exists eco_repair_electrical]} { set eco_repair_electrical 0 }
if {![info exists eco_slew_margin]} { set eco_slew_margin 10 }
if {![info exists eco_free_inputs]} { set eco_free_inputs {} }
if {![info exists eco_hold_every_round]} { set eco_hold_every_round 0 }
proc electrical_violations {} {
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts "eco: $slew pins over their slew limit and $cap over their capacitance limit at slow"
    return [expr {$::eco_repair_electrical ? $slew + $cap : 0}]
}

set_session_corner
set ::clock_tree_built 1
extract_database $build/5_route.odb before
read_parasitics before
read_constraints func
read_parasitics before
set parasitics_tag before
lassign [worst_slacks] setup hold
puts [format "eco: routed layout, worst setup %.3f ns at slow, worst hold %.3f ns at fast" $setup $hold]
set electrical [electrical_violations]
report_setup eco_before $build/5_eco.before_setup.rpt

# Hand edits that the level asks for on the extracted layout, such as port registers clocked too
# far from the mean
if {[info commands eco_pending] eq ""} { proc eco_pending {} { return 0 } }
set edits [eco_pending]
puts "eco: $edits edits pending"

set round 0
while {($setup < $eco_setup_margin || $hold < $eco_hold_margin || $electrical || $edits) && $round < $eco_rounds} {
    incr round
    set before [cell_masters]

    # Open the routed layout to new cells. The new cells' nets have no parasitics until the
    # round's extraction, so the slacks are taken again after the edits, on pin loads alone there.
    remove_fillers
    # The repairs estimate the nets that they change from their placement, and every other net
    # keeps its extracted parasitics. After a round's global route the resizer apparently took
    # the session's global routes as its source, and a second round's repair_design stopped on
    # RSZ-0074 (a route to 1 of the 9 pins of a net, on the top of run R6), since the restored
    # guides are not the global router's own routes. Run R7's second rounds ran without it.
    estimate_parasitics -placement
    read_parasitics $parasitics_tag
    set saved_guides [save_guides]
    global_route -start_incremental
    if {$edits} {
        eco_edits
        lassign [worst_slacks] setup hold
        puts [format "eco: after the edits, worst setup %.3f ns at slow, worst hold %.3f ns at fast" $setup $hold]
    }
    # Slew and capacitance first, then setup, in one round, since the repair's buffers and larger
    # cells change the timing; hold in the same round where the level asks for it
    # (eco_hold_every_round), else in a round of its own. With one kind of repair a
    # round, run R7's top spent its three rounds on slew (217, 75 and 50 pins) and kept its setup
    # miss (-0.036 ns); with both in one round, a trial on the same routed top reached +0.171 ns
    # and 61 pins in its first round. A round of its own for hold is never reached while slew is
    # left to repair: run R8's routed top began at -0.023 ns of hold with 189 slew pins.
    # The repairs read the same parasitics (extraction, and placement for the changed nets), so a
    # later one no longer meets the global routes that an earlier one made stale (RSZ-0074).
    # Setup is repaired without removing buffers: on the routed top that move crashed
    # repair_timing (signal 11 in stitchTrees), and each removed buffer would open its nets'
    # wires to the router again.
    if {$electrical} {
        foreach port $eco_free_inputs { unset_case_analysis [get_ports $port] }
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
        foreach port $eco_free_inputs { set_case_analysis 0 [get_ports $port] }
    }
    set repaired [expr {$electrical || $setup < $eco_setup_margin}]
    if {$repaired} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
    }
    if {$hold < $eco_hold_margin && ($eco_hold_every_round || !$repaired)} {
        repair_timing -hold -hold_margin $eco_hold_margin -verbose
    }

    # Legalize only the new and resized cells
    set after [cell_masters]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
    puts "eco: round $round, [llength $changed] cells added or resized"

    # Route again every net that touches them
    set nets [cell_nets $changed]
    destroy_wires [dict values $nets]
    global_route -end_incremental
    # Only the changed nets keep their new guides (flow/lib/guides.tcl)
    set restored [restore_guides $saved_guides $nets]
    puts "eco: round $round, [dict size $nets] nets routed again, $restored keep their guides and wires"
    # The router's full schedule on the routed layout: the cells that moved open the wires of
    # their neighbours too, and the router mends those. Short passes that took the wires of the
    # nets left on markers between them began again from hundreds of markers each time.
    # A router that stops on DRT-1231 (a pin without an access point) stops the stage and names
    # the cells, from its messages caught with tee. A second try in the same session, with those
    # cells' nets destroyed, ran one pass and kept 2,294 markers (a trial on run R8's routed top),
    # since the router went on from where it had stopped; the antenna rounds make that try in a
    # session of their own (flow/lib/antennas.tcl).
    set route_log $build/5_eco_route_round_$round.log
    if {[catch {tee -file $route_log [list detailed_route -output_drc $build/5_eco.drc.rpt -verbose 1]} message]} {
        set named [access_failures $route_log]
        if {[llength $named]} { set message "$message at [join $named {, }]" }
        error "eco: detailed routing of round $round stopped: $message"
    }
    set markers [count_markers $build/5_eco.drc.rpt]
    puts "eco: round $round, $markers detailed-routing violations"
    if {$markers} break

    filler_placement $fill_cells
    global_connect

    write_db $build/5_eco_round.odb
    extract_database $build/5_eco_round.odb round_$round
    read_parasitics round_$round
    set parasitics_tag round_$round
    lassign [worst_slacks] setup hold
    puts [format "eco: after round %d, worst setup %.3f ns at slow, worst hold %.3f ns at fast" $round $setup $hold]
    set electrical [electrical_violations]
    set edits [eco_pending]
    puts "eco: $edits edits pending after round $round"
}
if {$round == 0} { puts "eco: nothing to repair" }

# Count the router's remaining markers
if {!$round} { set markers 0 }
set antennas [check_antennas -report_file $build/5_eco_round.antenna.rpt]
puts "eco: $markers detailed-routing violations, $antennas nets break the antenna rules before the antenna rounds"

report_utilization eco
report_setup eco $build/5_eco.timing.rpt
if {$markers} {
    write_db $build/5_eco_markers.odb
    error "eco: $markers detailed-routing violations, see $build/5_eco.drc.rpt"
}

# The rounds' new wires can break the antenna rules: antenna rounds as after detailed routing,
# each in a session of its own (flow/lib/antennas.tcl). The final stage times their result.
write_db $build/5_eco_repaired.odb
lassign [antenna_rounds $build/5_eco_repaired.odb $build/5_eco.odb $eco_antenna_rounds eco \
    $build/eco_antenna_round] antenna_round left markers
if {$markers} { error "eco: $markers detailed-routing violations in antenna round $antenna_round, see $build/5_eco_round_$antenna_round.drc.rpt" }
