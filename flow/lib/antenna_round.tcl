# One antenna round on a routed database, in a session of its own: diodes beside the gates that
# break the antenna rules, then the router's full schedule. Reads ANTENNA_IN, writes ANTENNA_OUT,
# and names the diodes that it finds from earlier sessions after ANTENNA_TAG (flow/lib/antennas.tcl).
#
# A round has a session of its own because the router apparently keeps its own copy of the design
# between runs in one session: a second round there, after the first round's diodes had been
# renamed, stopped on DRT-0297 (an instance that it knew by its old name). Without the renaming,
# the second repair_antennas might meet the first round's names; that was not tried.

source flow/lib/load.tcl
source flow/lib/antennas.tcl
source flow/$level/backend.tcl

open_stage $::env(ANTENNA_IN)
source flow/$level/clock.tcl
# The level's own placement padding: the partition's cells have a site on each side, the top's
# tie cells alone
set route_global_padding 1
if {[file exists flow/$level/route_antennas.tcl]} { source flow/$level/route_antennas.tcl }
if {$route_global_padding} { set_placement_padding -global -left 1 -right 1 }
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
# The partition's input diodes stand held at a site of room from held cells and keep no padding
# of their own (flow/lib/global_route.tcl); a padding is not kept in the database
set input_diodes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match input_diode_* [$inst getName]]} { lappend input_diodes [sta::find_instance [$inst getName]] }
}
if {[llength $input_diodes]} { set_placement_padding -instances $input_diodes -left 0 -right 0 }

set report [file rootname $::env(ANTENNA_OUT)].drc.rpt
set violations [check_antennas]
set diodes 0
set markers 0
if {$violations} {
    # A filled database (the ECO's) gets its fill back after the round
    set filled 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} { set filled 1; break }
    }
    remove_fillers
    set diodes [repair_routed_antennas $antenna_diode $::env(ANTENNA_TAG)]
    # A second try of a round whose router stopped on DRT-1231 routes the nets of the cells that it
    # named anew (flow/lib/antennas.tcl)
    if {[info exists ::env(ANTENNA_REWIRE)] && $::env(ANTENNA_REWIRE) ne ""} {
        puts "antenna_round: wires destroyed on [rewire_cells $::env(ANTENNA_REWIRE)] nets"
    }
    detailed_route -output_drc $report -verbose 1
    set markers [count_markers $report]
    if {$filled} {
        filler_placement $fill_cells
        global_connect
    }
}
set left [check_antennas]
write_db $::env(ANTENNA_OUT)
puts "antenna_round: $violations nets broke the rules, $diodes diodes, $markers markers, $left nets left"
