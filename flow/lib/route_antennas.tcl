# Antenna rounds after detailed routing, fill and supplies

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/$level/backend.tcl
source flow/lib/antennas.tcl

# The level's own settings for this stage: the partition is placed with a site of padding on each
# side of every cell, the top with padding on its tie cells alone; the level may name its rounds
set route_global_padding 1
if {[file exists flow/$level/route_antennas.tcl]} { source flow/$level/route_antennas.tcl }

# ANTENNA_ROUNDS, when make sets it, overrides the level's number of rounds (0: fill only)
if {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne ""} { set antenna_rounds $::env(ANTENNA_ROUNDS) }

# Repair what still breaks the antenna rules after detailed routing, a round at a time, each in a
# session of its own (flow/lib/antenna_round.tcl): diodes by repair_antennas beside the gates that
# the routed wires expose, then the router's full schedule on the routed layout. Run R6's
# partition broke the rules on 67 nets, 85 of their 86 gate pins on a piece of wire that the router
# had joined to its driver only through the layer above (a short jog on met4 across a met3 run),
# so that the driver's diffusion no longer counted; the global routes join those pieces on their
# own layer, and the diodes planned there never saw them.
lassign [antenna_rounds $build/5_route_detailed.odb $build/5_route_antennas.odb $antenna_rounds route \
    $build/route_antenna_round] round left markers

open_stage $build/5_route_antennas.odb
source flow/$level/clock.tcl
if {$route_global_padding} { set_placement_padding -global -left 1 -right 1 }
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
# The partition's input diodes stand held at a site of room from held cells and keep no padding
# of their own (flow/lib/global_route.tcl); a padding is not kept in the database
set input_diodes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match input_diode_* [$inst getName]]} { lappend input_diodes [sta::find_instance [$inst getName]] }
}
if {[llength $input_diodes]} { set_placement_padding -instances $input_diodes -left 0 -right 0 }

set violations [check_antennas -report_file $build/5_route.antenna.rpt]
puts "route: $violations nets break the antenna rules"

puts "route: $markers detailed-routing violations after the antenna rounds"

# Fill the empty sites and connect every supply pin
filler_placement $fill_cells
check_placement -verbose
global_connect

# A level's own checks of the routed layout
if {[file exists flow/$level/route_checks.tcl]} { source flow/$level/route_checks.tcl }

# A layout with markers left is kept under another name, so that make never takes it as the
# stage's result
if {$markers} {
    write_db $build/5_route_markers.odb
    error "route: $markers detailed-routing violations in antenna round $round, see $build/5_route_antennas_round_$round.drc.rpt; layout in $build/5_route_markers.odb"
}
write_db $build/5_route.odb
report_utilization route
