# Placement of one level at the slow corner

source flow/lib/load.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

open_stage $build/2_floorplan.odb
set_session_corner
read_constraints func
source flow/$level/clock.tcl
set_dont_use $kit_dont_use

# Buffer the ports; buffer_ports skips inputs under case analysis, which get theirs by hand
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer
foreach port $unbuffered_inputs {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $kit_port_buffer -net [$net getName] -buffer_name ${port}_buffer
}

# Timing-driven global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains by where the flops landed. At the top, the partitions' chains join the clk chains.
set segments {}
if {[info exists scan_partition_database]} {
    set segments [block_segments $partition_macros $scan_partition_database clk]
}
stitch_scan_chains $scan_chains $synchronizer_first_stages $segments

# Give the loads of a constant tie cells of their own nearby. At the top, one tie-low net spanned
# the die and reached 57.8 ns of slew at the SRAMs' write enables.
if {[info exists tie_separation]} {
    repair_tie_fanout -separation $tie_separation $kit_tie_cell/LO
    repair_tie_fanout -separation $tie_separation $kit_tie_cell/HI
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize. repair_design leaves alone a net that case
# analysis holds, so the inputs under case analysis are freed for it: their nets (scan_mode to
# every clock gate's test enable and to the partitions) get their buffer trees here.
foreach port $unbuffered_inputs { unset_case_analysis [get_ports $port] }
repair_design -slew_margin 10 -cap_margin 10
read_constraints func
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# Legalize. A repair buffer that lands deep over a macro can lie beyond the legalizer's default reach
# of 500 sites and 100 rows, so it tries once more with a reach across a partition.
if {[catch {detailed_placement} message]} {
    puts "place: legalization failed ($message), again with a reach of 1600 sites and 240 rows"
    detailed_placement -max_displacement {1600 240}
}
check_placement -verbose
estimate_parasitics -placement

# Database and reports
write_db $build/3_place.odb
write_sdc $build/3_place.sdc
check_constraints $build/3_place.check_setup.rpt
report_utilization place
report_setup place $build/3_place.timing.rpt
save_picture $build/3_place.shapes $build/3_place.png
