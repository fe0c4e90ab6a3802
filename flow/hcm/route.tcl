# Top detailed routing and fill

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/htree.tcl
source flow/lib/route_report.tcl
source flow/$level/backend.tcl

open_stage $build/5_1_grt.odb
set_session_corner slow
set ::clock_tree_built 1
read_constraints func
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
check_htree route clk hcm_partition clk

# Route on met1 to met5, the signal layers of the floorplan, along the guides
detailed_route -output_drc $build/5_2_route.drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $build/5_2_route.drc.rpt]
puts "route: $violations violations after detailed routing"

# Diodes on nets that still break the antenna rules, and another pass over their wires, for up
# to three rounds. One round left 50 nets in run R3.
set antennas [check_antennas -report_file $build/5_2_route.antenna.rpt]
puts "route: $antennas nets break the antenna rules after detailed routing"
set round 0
while {$antennas > 0 && $round < $antenna_rounds} {
    incr round
    foreach name [htree_net_names clk] { [[ord::get_db_block] findNet $name] setDoNotTouch 0 }
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    foreach name [htree_net_names clk] { [[ord::get_db_block] findNet $name] setDoNotTouch 1 }
    detailed_placement
    detailed_route -output_drc $build/5_2_route.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set violations [route_violations $build/5_2_route.drc.rpt]
    set antennas [check_antennas -report_file $build/5_2_route.antenna.rpt]
    puts "route: round $round, $violations violations and $antennas antenna nets after the diodes"
}

# Fill the rows and connect every supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database and the wires of the H-tree
check_htree route clk hcm_partition clk
write_db $build/5_route.odb
report_wire_length -net [htree_net_names clk] -detailed_route -verbose
report_utilization route
if {$violations > 0} { error "route: $violations violations remain, see $build/5_2_route.drc.rpt" }
