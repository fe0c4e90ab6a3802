# Clock tree and post-tree repair

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/report_tree.tcl
source flow/lib/scan.tcl
source flow/lib/balance.tcl
source flow/lib/port_align.tcl
source flow/lib/htree.tcl
source flow/lib/levels.tcl
source flow/$level/backend.tcl

open_stage $build/3_place.odb
set_session_corner
read_constraints func
source flow/$level/clock.tcl
set_dont_use $kit_dont_use

# Legalize with the site of room on each side that global placement allowed for. Without it the
# row logic packs tight, and detailed routing stalled at about 120 markers.
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement

# Build the tree from the clk pin. The clock gates stay, each with its own subtree. The tree gets
# no non-default rules, because the global router stops on them (GRT-0183) once diodes are in.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_built $build/4_cts.built.rpt

# Give the registers that the tree builder hung far out on a net of its upper levels a leaf
# buffer beside them. Their clock pins broke the slew limit at the typical corner.
leaf_buffer_slow_sinks $cts_sink_slew_limit $cts_split_buffer
estimate_parasitics -placement

# Bring the gated and free groups to the latest group's mean latency
balance_clock_groups clk slow $balance_cells $balance_tolerance $balance_rounds
detailed_placement

# Port registers that the tree clocks well before the mean get a delay cell each
if {[info exists port_align_cells]} {
    align_port_registers clk slow $port_align_skip $port_align_cells $port_align_tolerance
}

# Read the constraints again, so that the port delays count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_tree cts_tree $build/4_cts.tree.rpt
report_setup cts_tree $build/4_cts.tree_setup.rpt
report_hold cts_tree $build/4_cts.tree_hold.rpt

# Repair setup at the slow corner, then hold at the fast corner with a margin. The link inputs
# low_in and high_in have short paths outside and get their delay here.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin -verbose
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] ni $before} { lappend added [$inst getName] }
}
puts "cts: hold repair added [llength $added] cells, such as [lrange $added 0 4]"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Database and reports
write_db $build/4_cts.odb
write_sdc $build/4_cts.sdc
report_utilization cts
report_clock_tree cts $build/4_cts.clock.rpt
report_setup cts $build/4_cts.timing.rpt
report_hold cts $build/4_cts.hold.rpt
report_hold_buffers cts hold $hold_buffer_limit_pct
