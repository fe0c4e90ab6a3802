# Global routing, repair on its parasitics, and antennas

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/report_tree.tcl
source flow/$level/backend.tcl

open_stage $build/4_cts.odb
set_session_corner
set ::clock_tree_built 1
read_constraints func
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# A diode beside each input pin, inside the partition, held in place, before any route. The top
# brings its wires to the pin, and inside the partition the pin's net may run far to its first
# gate: on run R14's partition 638 of the 714 inputs had no diode, and the metal of some of their
# nets alone came near the antenna limit against their gate. The top cannot see that metal, so
# a wire of the top's to such a pin broke the rule in the top's GDS (high_in[20] and [23] on met2,
# window_data[193], [261], [336] and [349] on met3). A diode joined to the pin a few microns away
# counts for the pin's layer and every layer above. Each diode stands in the row nearest its pin
# at the nearest site that no held cell takes, and the legalizer moves the placed cells aside.
proc protect_inputs {diode_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_name]
    if {$master eq "NULL"} { error "route: no cell $diode_name" }
    set width [$master getWidth]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set height [[[lindex $rows 0] getSite] getHeight]
    # Held cells (taps) by row: {y {{x0 x1} ...}}
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set count 0
    set diodes {}
    set reach 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$bterm getBBox]
        set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # The row nearest the pin and the site nearest it along that row
        set best ""
        foreach row $rows {
            set box [$row getBBox]
            set y [$box yMin]
            set x [expr {max([$box xMin], min($cx - $width / 2, [$box xMax] - $width))}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
            set distance [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $x $y] }
        }
        lassign $best distance row x y
        set box [$row getBBox]
        set place ""
        for {set step 0} {$step <= 40} {incr step} {
            set shift [expr {$step % 2 ? -($step + 1) / 2 : $step / 2}]
            set candidate [expr {$x + $shift * $site_width}]
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
            # A site of room on either side, the padding that every cell keeps here
            set free 1
            foreach span [expr {[dict exists $held $y] ? [dict get $held $y] : {}}] {
                if {[lindex $span 0] < $candidate + $width + $site_width && [lindex $span 1] > $candidate - $site_width} { set free 0; break }
            }
            if {$free} { set place $candidate; break }
        }
        if {$place eq ""} { error "route: no place for the diode of input [$bterm getName]" }
        dict lappend held $y [list $place [expr {$place + $width}]]
        set diode [odb::dbInst_create $block $master "input_diode_$count"]
        if {$diode eq "NULL"} { error "route: could not make the diode of input [$bterm getName]" }
        $diode setOrient [$row getOrient]
        $diode setLocation $place $y
        $diode setPlacementStatus FIRM
        [$diode findITerm DIODE] connect $net
        lappend diodes [$diode getName]
        set reach [expr {max($reach, abs($place + $width / 2 - $cx) + abs($y + $height / 2 - $cy))}]
        incr count
    }
    global_connect
    # The diodes keep their own site of room from held cells; the placed cells keep theirs from
    # the diodes
    set_placement_padding -instances [lmap name $diodes { sta::find_instance $name }] -left 0 -right 0
    detailed_placement
    check_placement -verbose
    puts [format "route: %d inputs got a diode beside their pin, at most %.2f um from its centre" $count \
        [expr {$reach / double([$block getDbUnitsPerMicron])}]]
}
protect_inputs $antenna_diode

# Route globally. The adjustments keep room on met1 and met2 for pin access, and an overflow
# stops the stage here, before detailed routing.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_report_file $build/5_1_grt.congestion.rpt -congestion_iterations 50 -verbose} message]} {
    puts $message
    error "route: global routing overflows, see $build/5_1_grt.congestion.rpt"
}
puts "route: global routing without overflow"
estimate_parasitics -global_routing
report_setup route_global $build/5_1_grt.global_setup.rpt
report_hold route_global $build/5_1_grt.global_hold.rpt

# Repair slew and capacitance on the routed estimate. Long nets are split too, since a net that
# crosses the partition from edge to edge misses the port budgets on a single buffer.
proc route_again {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::build/5_1_grt.congestion_repair.rpt
    estimate_parasitics -global_routing
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
route_again
puts "route: [sta::max_slew_violation_count] pins over their slew limit and [sta::max_capacitance_violation_count] over their capacitance limit"

# Repair setup and hold, then once more on the routes that the new cells changed
foreach round {1 2} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    route_again
}
report_setup route_repair $build/5_1_grt.repair_setup.rpt
report_hold route_repair $build/5_1_grt.repair_hold.rpt

# Diodes where a net breaks the antenna rules, with a margin, because detailed routing lays the
# long nets out differently from the global routes. One round only: later rounds put more diodes
# on the nets whose first diode found no room beside its gate, up to 21 on one net, far from the
# gate, and their load broke the slew limit.
repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
check_placement -verbose

# The nets that still break the rules got a diode far from their gate, where the rows were full.
# Those diodes go, the gates get free sites beside them, and each net gets its diode there.
proc open_room_for_diodes {report sites} {
    set block [ord::get_db_block]
    set nets {}
    set gates {}
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^Net: (.*)$} $line -> name]} { lappend nets $name }
        if {[regexp {^\s+Pin:\s+(\S+)/[^/\s]+\s} $line -> name]} { dict set gates $name 1 }
    }
    close $stream
    global_route -start_incremental
    set removed 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "route: net $name of $report not found" }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $::antenna_diode || [string match input_diode_* [$inst getName]]} continue
            $iterm disconnect
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    set padded [lmap name [dict keys $gates] { sta::find_instance $name }]
    set_placement_padding -instances $padded -left $sites -right $sites
    detailed_placement
    set_placement_padding -instances $padded -left 1 -right 1
    global_route -end_incremental -congestion_report_file $::build/5_1_grt.congestion_diodes.rpt
    estimate_parasitics -global_routing
    puts "route: [llength $nets] nets still break the antenna rules: $removed of their diodes removed, room beside [llength $padded] gates"
}
if {[check_antennas -report_file $build/5_1_grt.antenna_first.rpt]} {
    open_room_for_diodes $build/5_1_grt.antenna_first.rpt 4
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    check_placement -verbose
}
set violations [check_antennas -report_file $build/5_1_grt.antenna.rpt]
puts "route: $violations nets break the antenna rules after global routing"

# Judge the timing before detailed routing
estimate_parasitics -global_routing
report_setup route_global_final $build/5_1_grt.timing.rpt
report_hold route_global_final $build/5_1_grt.hold.rpt
set setup [worst_slack slow max]
set hold [worst_slack fast min]
if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
    write_db $build/5_1_grt_failed.odb
    error "route: timing at global route is too far from closure (setup $setup ns, hold $hold ns)"
}

write_db $build/5_1_grt.odb
report_utilization route_global
report_hold_buffers route_global hold $hold_buffer_limit_pct
