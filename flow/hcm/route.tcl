# Top detailed routing and fill

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/htree.tcl
source flow/lib/route_report.tcl
source flow/$level/backend.tcl

open_stage $build/5_1_grt.odb
set_session_corner
set ::clock_tree_built 1
read_constraints func
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
check_htree route clk hcm_partition clk

# Route on met1 to met5, the signal layers of the floorplan, along the guides
detailed_route -output_drc $build/5_2_route.drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $build/5_2_route.drc.rpt]
puts "route: $violations violations after detailed routing"

set antennas [check_antennas -report_file $build/5_2_route.antenna.rpt]
puts "route: $antennas nets break the antenna rules after detailed routing"

# The antenna round runs in a session of its own (flow/lib/route_antennas.tcl): diodes placed by
# script beside the gates, and only their nets routed again. repair_antennas here, followed by
# detailed placement and routing, sent the router back to 21,000 markers in run R6.
check_htree route clk hcm_partition clk
write_db $build/5_route_detailed.odb
if {$violations > 0} { error "route: $violations violations remain, see $build/5_2_route.drc.rpt" }
