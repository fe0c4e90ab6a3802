# ECO 1 final database, netlist, extracted timing, GDS and picture

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/report_tree.tcl
source flow/lib/balance.tcl
source flow/lib/htree.tcl
source flow/lib/levels.tcl
source flow/lib/antennas.tcl
source flow/$level/backend.tcl
source eco/eco1_lib.tcl
set build $::env(ECO1_BUILD)
set started [clock seconds]

open_stage $build/eco1_antennas.odb
set_session_corner
set ::clock_tree_built 1
read_constraints func
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
check_htree final clk hcm_partition clk
set views {}
foreach corner {slow fast} { dict set views $corner [lsearch -inline [level_liberty $corner {}] *hcm_partition_$corner.lib] }
set insertion [partition_insertion $views clk]
set block [ord::get_db_block]

# Tie every cell to the supplies, the H-tree's dont_touch buffers too
set held [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $held { $inst setDoNotTouch 0 }
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

# Compare the cells with the start's: added, removed, resized and moved
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO1_START)
set places {}
foreach inst [[[$start getChip] getBlock] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list $x $y [$inst getOrient] [[$inst getMaster] getName] [[$inst getMaster] getType]]
}
odb::dbDatabase_destroy $start
set counts {added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0 diodes_added 0 diodes_removed 0}
set seen {}
set clock_sinks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set type [[$inst getMaster] getType]
    set kind [expr {$type eq "CORE_SPACER" ? "fill_" : ($type eq "CORE_ANTENNACELL" ? "diodes_" : "")}]
    if {![dict exists $places $name]} {
        dict incr counts ${kind}added
        if {[[$inst getMaster] isSequential]} { lappend clock_sinks $name }
        continue
    }
    dict set seen $name 1
    lassign [dict get $places $name] x y orient master
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} { dict incr counts moved }
    if {$master ne [[$inst getMaster] getName]} { dict incr counts resized }
}
set removed_names {}
dict for {name place} $places {
    if {[dict exists $seen $name]} continue
    set kind [expr {[lindex $place 4] eq "CORE_SPACER" ? "fill_" : ([lindex $place 4] eq "CORE_ANTENNACELL" ? "diodes_" : "")}]
    dict incr counts ${kind}removed
    if {$kind eq ""} { lappend removed_names $name }
}
# List the removed logic cells; fill and diodes are counted apart
set stream [open $build/eco1_removed.txt w]
foreach name [lsort $removed_names] { puts $stream $name }
close $stream
set stream [open $build/eco1_clock_sinks.txt w]
foreach name [lsort $clock_sinks] { puts $stream $name }
close $stream
puts "eco1: [llength $clock_sinks] new clock sinks, listed in $build/eco1_clock_sinks.txt; removed cells in $build/eco1_removed.txt"

# The frozen table for the sign-off configuration: every removed cell and every new clock sink by
# name. Sign-off judges neither fill nor diodes here.
set stream [open $build/eco1_frozen.toml w]
puts $stream "\[frozen\]"
puts $stream "start = \"$::env(ECO1_START)\""
puts $stream "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
puts $stream "except = \["
foreach name [concat [lsort $removed_names] [lsort $clock_sinks]] { puts $stream "    \"[string map {\\ {}} $name]\"," }
puts $stream "\]"
puts $stream "reason = \"The charge cut's patch sweeps the logic and diodes that lost every load, takes out fill where its cells are placed, and hangs its new flops on the nearest leaves of the clock tree\""
close $stream
puts [format "eco1: cells added %d, removed %d, resized %d, moved %d; diodes added %d, removed %d; fill added %d, removed %d" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
    [dict get $counts diodes_added] [dict get $counts diodes_removed] [dict get $counts fill_added] [dict get $counts fill_removed]]

# Nets routed again over the whole ECO
set stream [open $build/eco1_patch.nets]
set rerouted {}
foreach name [split [read $stream] "\n"] { if {$name ne "" && [$block findNet $name] ne "NULL"} { dict set rerouted $name 1 } }
close $stream
puts "eco1: nets rerouted [dict size $rerouted]"

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc
puts "eco1: wrote $build/6_final.odb, .def, .v and .sdc"

# Extract each corner with its own rules and time the routed design
foreach {name liberty_corner rules} $kit_corners {
    extract_parasitics -ext_model_file $kit_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build/6_final_$name.spef
}
foreach corner $session_corners { read_spef -corner $corner $build/6_final_$corner.spef }
set stream [open $build/eco1_before.txt]
lassign [read $stream] setup_before setup_tns_before hold_before hold_tns_before slew_before cap_before
close $stream
lassign [worst_slacks] setup hold setup_tns hold_tns
puts [format "eco1: setup at slow, worst %.3f ns (TNS %.3f) before, %.3f ns (TNS %.3f) after" $setup_before $setup_tns_before $setup $setup_tns]
puts [format "eco1: hold at fast, worst %.3f ns (TNS %.3f) before, %.3f ns (TNS %.3f) after" $hold_before $hold_tns_before $hold $hold_tns]
set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
set setup_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] max]]
puts [format "eco1: after, worst hold %.3f ns at slow, worst setup %.3f ns at fast" $hold_slow $setup_fast]
puts "eco1: [sta::max_slew_violation_count] pins over their slew limit ($slew_before before), [sta::max_capacitance_violation_count] over their capacitance limit ($cap_before before) at slow"
report_clock_tree final $build/6_final.clock.rpt
report_setup final $build/6_final.timing.rpt
report_hold final $build/6_final.hold.rpt
set taps [report_taps final $build/6_final.taps.rpt hcm_partition clk $tap_spread_limit 0]
set failed [report_cross_level final $build/6_final.levels.rpt hcm_partition clk $taps $insertion \
    $cross_level_skew_limit $insertion_delay_limit]
report_hold_buffers final hold $hold_buffer_limit_pct
lassign [logic_density] area density
puts [format "eco1: cell area %.0f um2 without fill, tap and diode cells, density %.1f%% of the rows" $area $density]
set antennas [check_antennas -report_file $build/6_final.antenna.rpt]
# The newest routing's report is the last routing's
set reports [glob -nocomplain $build/eco1_route.drc.rpt $build/eco1_route_clean_*.drc.rpt $build/eco1_round_*.drc.rpt \
    $build/eco1_antenna_round_*.drc.rpt]
if {![llength $reports]} { error "eco1: no detailed-routing report in $build" }
set last [lindex [lsort -command {apply {{a b} { expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
set markers [count_markers $last]
puts "eco1: $antennas nets break the antenna rules, $markers detailed-routing markers in the last routing"

# Picture and GDS, the partitions from their own GDS
save_picture $build/6_final.shapes $build/6_final.png
set lefs [concat $kit_tech_lef $kit_cell_lef [level_lefs]]
set gds [concat $kit_gds [lmap master $sram_masters { string cat $kit_sram_dir/gds/$master.gds }]]
lappend gds build/hcm_partition/6_final.gds
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/lib/stream_gds.py --def $build/6_final.def --top $design_top --out $build/6_final.gds \
    --layers $kit_platform/sky130hd.lyt --lef {*}$lefs --gds {*}$gds 2>@1]
if {[llength $failed]} { puts "eco1: skew or insertion delay across the levels over the limit at $failed" }
step_time final $started
if {[dict get $counts moved]} { error "eco1: [dict get $counts moved] release cells moved" }
