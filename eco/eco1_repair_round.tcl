# ECO 1 repair round on the routed patch

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/guides.tcl
source flow/lib/antennas.tcl
source flow/$level/backend.tcl
source flow/$level/eco.tcl
source eco/eco1_lib.tcl
set build $::env(ECO1_BUILD)
set database $::env(ECO1_ROUND_IN)
set round $::env(ECO1_ROUND)

open_stage $database
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
set block [ord::get_db_block]
set_session_corner
set ::clock_tree_built 1
read_constraints func
extract_and_read $database eco1_round_$round
lassign [worst_slacks] setup hold setup_tns hold_tns
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts [format "eco1: round %d, extracted, worst setup %.3f ns (TNS %.3f) at slow, worst hold %.3f ns (TNS %.3f) at fast, %d slew and %d capacitance pins over the limit" \
    $round $setup $setup_tns $hold $hold_tns $slew $cap]

# The goals: the release's ECO margins, or the start's own slack where that was less
set stream [open $build/eco1_before.txt]
lassign [read $stream] setup_before setup_tns_before hold_before hold_tns_before slew_before cap_before
close $stream
set setup_goal [expr {min($eco_setup_margin, $setup_before)}]
set hold_goal [expr {min($eco_hold_margin, $hold_before)}]
set needed [expr {$setup < $setup_goal || $hold < $hold_goal || $slew > $slew_before || $cap > $cap_before}]
if {!$needed || $round > $eco_rounds} {
    puts "eco1_repair: $needed needed, 0 cells"
    exit
}

# The patch's cells are free; the release's cells and the nets that reach no patch cell are held
set free {}
set stream [open $build/eco1_patch.cells]
foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "added"} { dict set free [lindex $line 1] 1 }
}
close $stream
set saved_guides [save_guides]
set pins_before [net_pins]
set places_before [cell_places]
set free_nets {}
foreach name [dict keys $free] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { dict set free_nets [[$iterm getNet] getName] 1 } }
}
# Release cells are held, except the loads on the free nets, which the resizer must be able to put
# behind a buffer (a held load stops it with RSZ-3006); any of them that it resizes gets its master
# back after the repair, as in the patch (eco/hcm_eco1.tcl)
set loads {}
foreach name [dict keys $free_nets] {
    foreach iterm [[$block findNet $name] getITerms] { if {[$iterm isInputSignal]} { dict set loads [[$iterm getInst] getName] 1 } }
}
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $free $name] || [dict exists $loads $name] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
estimate_parasitics -placement
foreach corner $session_corners { read_spef -corner $corner $build/eco1_round_${round}_$corner.spef }
foreach port $eco_free_inputs { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
foreach port $eco_free_inputs { set_case_analysis 0 [get_ports $port] }
# Pin swaps and gate clones would rewire the held release cells' own nets (ODB-0372)
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set reverted 0
dict for {name place} $places_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $free $name] || [[$inst getMaster] getName] eq [lindex $place 3]} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $place 3]]
    incr reverted
}
puts "eco1: round $round, $reverted resized release cells given their masters back"

# Legalize the new and resized cells among the locked release cells, and fill again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [lindex [dict get $places_before $name] 3] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}
set moved_in [lmap name [dict keys $changed] { $block findInst $name }]
leave_macros $moved_in $halo
spread_cells [lmap inst $moved_in { expr {[dict exists $free [$inst getName]] ? [continue] : $inst} }] 0.5
puts "eco1: round $round, [llength [open_room $moved_in]] fill cells taken out beside the new and resized cells"
legalize [dict merge $free $changed] $build/eco1_round_${round}_legalize {600 150}
filler_placement -prefix ECO1_FILL_${round}_ $fill_cells
# The release placed the top's cells with padding on its tie cells alone (flow/hcm/route_antennas.tcl),
# so the check asks for no more
set_placement_padding -global -left 0 -right 0
check_placement -verbose
set_placement_padding -global -left 1 -right 1
set held [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $held { $inst setDoNotTouch 0 }
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
lassign [moved_cells $places_before] moved removed resized
set moved [lmap name $moved { expr {[dict exists $free $name] ? [continue] : $name} }]
set resized [lmap name $resized { expr {[dict exists $free $name] ? [continue] : $name} }]
if {[llength $moved] || [llength $resized]} { error "eco1: round $round moved [llength $moved] and resized [llength $resized] release cells" }

# Global routes of the touched nets
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name [$block findNet $name] }
}
# A full global route with the untouched nets' guides put back, as in the patch (eco/hcm_eco1.tcl),
# whose first routes are kept
destroy_wires [dict values $touched]
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
# Only the touched nets keep these routes, so congestion elsewhere is left to the restored guides
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $build/eco1_round_${round}_global.congestion.rpt
restore_guides $saved_guides $touched
set stream [open $build/eco1_patch.cells a]
dict for {name value} $changed {
    if {![dict exists $free $name] && ![string match ECO1_FILL_* $name]} { puts $stream "added $name [[[$block findInst $name] getMaster] getName]" }
}
close $stream
set stream [open $build/eco1_patch.nets a]
foreach name [dict keys $touched] { puts $stream $name }
close $stream
write_db $::env(ECO1_ROUND_OUT)
puts "eco1: round $round, [dict size $changed] cells added or resized, [dict size $touched] nets to route again"
puts "eco1_repair: 1 needed, [dict size $changed] cells"
