# Top clock trees and post-tree repair

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/report_tree.tcl
source flow/lib/balance.tcl
source flow/lib/htree.tcl
source flow/lib/levels.tcl
source flow/hcm/tree.tcl
source flow/$level/backend.tcl

open_stage $build/3_place.odb
set_session_corner
read_constraints func
source flow/$level/clock.tcl
set_dont_use $kit_dont_use
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
set block [ord::get_db_block]

# The partition's own insertion delay, from its timing views
set views {}
foreach corner {slow fast} { dict set views $corner [lsearch -inline [level_liberty $corner {}] *hcm_partition_$corner.lib] }
set insertion [partition_insertion $views clk]

# Build the H-tree and take every other load off the clk port
lassign [build_htree clk hcm_partition clk $htree_buffer $htree_clearance] root_net htree_buffers htree_nets clock_loads

# Split the loads: registers and clock gates each get a root on the H-tree root, and the SRAMs'
# clock pins wait off the tree, because the tree builder would clock them far ahead of the registers
set registers {}
set gates {}
set srams {}
foreach iterm $clock_loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend srams $iterm
    } elseif {[string match *clkp* [$master getName]]} {
        lappend gates $iterm
    } else {
        lappend registers $iterm
    }
}
puts "clock: [llength $registers] registers, [llength $gates] clock gates and [llength $srams] SRAM clock pins below the H-tree root"
set anchor [dict get $htree_buffers root]
foreach name {clock_registers_root clock_gates_root} {
    set anchor [place_beside $name $register_root_buffer $anchor]
    [$anchor findITerm A] connect $root_net
}
set register_net [connect_new_net clk_registers [[$block findInst clock_registers_root] findITerm X] $registers]
set gate_net [connect_new_net clk_gates [[$block findInst clock_gates_root] findITerm X] $gates]

# Give pclk a root buffer at the hub's edge too, so that its trunk across the channel is as clk's
set pclk_root [place_at_edge pclk_root $register_root_buffer [[$block findBTerm pclk] getNet] \
    [lindex [clock_taps hcm_partition clk] 0 2] $htree_clearance]
set pclk_loads [lmap iterm [[[$block findBTerm pclk] getNet] getITerms] { expr {$iterm eq [$pclk_root findITerm A] ? [continue] : $iterm} }]
connect_new_net pclk_registers [$pclk_root findITerm X] $pclk_loads

# Keep the repair steps off the H-tree
set_dont_touch [get_nets [htree_net_names clk]]
set_dont_touch [get_cells [lmap inst [dict values $htree_buffers] { $inst getName }]]

# Trees below both roots, below every clock gate, and below the pclk root. The tree builder looks
# the names up as written in the database, escapes and all, so they go in as one plain string.
# The trees get no non-default rules: the global router drops them net by net where it is
# congested, and starts its iterations again each time.
set tree_nets [list clk_registers clk_gates pclk_registers]
foreach iterm $gates { lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName] }
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_buffer $cts_leaf_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Hang the SRAMs' clock pins on the register tree and give every group of sinks a leaf of its
# own. The pclk registers follow their data across the die, and the tree builder leaves them in
# wide clusters, which get split.
hang_on_leaves $srams $register_net $cts_leaf_buffer
repeat_far_feeds $srams $sram_feed_limit $cts_leaf_buffer
split_mixed_leaves $register_net $cts_leaf_buffer
split_wide_leaves [[[$block findInst pclk_root] getFirstOutput] getNet] $leaf_span_limit $cts_leaf_buffer

# Lockup latches get leaves of their own, and leaves whose registers see a clock-pin slew over the
# limit get a stronger driver: 28 slice registers reached 169 ps at the typical corner after
# routing behind a clkbuf_4 (limit 150 ps)
split_latch_leaves $cts_leaf_buffer
strengthen_slow_leaves $cts_sink_slew_limit $cts_split_buffer
estimate_parasitics -placement
report_clock_tree cts_built $build/4_cts.built.rpt

# Balance the top's registers to the partitions' registers at the slow corner
set taps [report_taps cts_built $build/4_cts.taps_built.rpt hcm_partition clk $tap_spread_limit]
# (the partitions' mean), ahead of it by what routing adds to the top's own tree
set target [expr {[dict get $taps slow] + [tcl::mathop::+ {*}[dict get $insertion slow]] / 2 - $balance_route_allowance}]
# The SRAMs' read ports get no balancing cell of their own: their read data reaches the
# registers half a cycle after the clock, while their address and select come from registers a
# whole cycle ahead (at least 2.0 ns of setup slack at the tree, against -0.11 ns on the read data
# when they were balanced to the target like the registers). They stay at the level of the
# leaf buffers beside them, ahead of the registers by what the leaves' own cells add.
set ::balance_skip_pins {*.u_macro/clk1}
puts [format "clock: target latency %.3f ns at the slow corner" $target]
balance_leaves_to_target $target slow [$block findInst clock_registers_root] [$block findInst clock_gates_root] \
    $balance_cells $balance_tolerance $balance_rounds
detailed_placement
estimate_parasitics -placement
report_cross_level cts_balanced $build/4_cts.levels_balanced.rpt hcm_partition clk \
    [report_taps cts_balanced $build/4_cts.taps_balanced.rpt hcm_partition clk $tap_spread_limit] $insertion \
    $cross_level_skew_limit $insertion_delay_limit

# Read the constraints again, so that the port delays count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_tree cts_tree $build/4_cts.tree.rpt
report_setup cts_tree $build/4_cts.tree_setup.rpt
report_hold cts_tree $build/4_cts.tree_hold.rpt

# Input ports whose buffer stands far from them get one beside them, held against the repairs
buffer_far_inputs $port_span_limit $kit_port_buffer
# SRAM inputs far from their driver get one beside them, held likewise
buffer_sram_inputs $sram_masters $sram_input_span_limit $sram_input_slack_floor $kit_port_buffer

# Repair setup at the slow corner, then hold at the fast corner with a margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Database and reports
check_htree cts clk hcm_partition clk
write_db $build/4_cts.odb
write_sdc $build/4_cts.sdc
report_utilization cts
report_clock_tree cts $build/4_cts.clock.rpt
report_setup cts $build/4_cts.timing.rpt
report_hold cts $build/4_cts.hold.rpt
set taps [report_taps cts $build/4_cts.taps.rpt hcm_partition clk $tap_spread_limit]
set failed [report_cross_level cts $build/4_cts.levels.rpt hcm_partition clk $taps $insertion \
    $cross_level_skew_limit $insertion_delay_limit]
report_hold_buffers cts hold $hold_buffer_limit_pct
if {[llength $failed]} { error "cts: skew or insertion delay across the levels over the limit at $failed" }
