# ECO 1 detailed routing

source flow/lib/load.tcl
source flow/lib/antennas.tcl
source flow/$level/backend.tcl
source eco/eco1_lib.tcl
set build $::env(ECO1_BUILD)

# One detailed route in a session of its own, which ends with exit, since OpenROAD runs a script
# outside any procedure and refuses return there. ECO1_REWIRE names cells whose nets lose their wires
# first, after a try that stopped on DRT-1231.
if {[info exists ::env(ECO1_ROUTE_IN)]} {
    open_stage $::env(ECO1_ROUTE_IN)
    source flow/$level/clock.tcl
    if {$::env(ECO1_REWIRE) ne ""} {
        puts "eco1: wires destroyed on [rewire_cells $::env(ECO1_REWIRE)] nets of the cells named by DRT-1231"
    }
    set report [file rootname $::env(ECO1_ROUTE_OUT)].drc.rpt
    detailed_route -output_drc $report -verbose 1
    set markers [count_markers $report]
    write_db $::env(ECO1_ROUTE_OUT)
    puts "eco1_route: $markers markers"
    exit
}

set started [clock seconds]
lassign [route_sessions $build/eco1_patch.odb $build/eco1_route.odb $build/eco1_route] markers tries
puts "eco1: detailed routing, $markers markers after $tries tries"
step_time route $started
# The timing step routes the nets of any markers left here anew (eco/eco1_clean.tcl)
if {$markers} { puts "eco1: $markers detailed-routing markers left, see $build/eco1_route.drc.rpt" }
