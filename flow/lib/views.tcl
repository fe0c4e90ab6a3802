# Abstract and timing view of a placed level, one corner per session

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/abstract_pins.tcl

# One corner only: with several loaded, every view would get the slow clock-to-output
set corner $::env(VIEW_CORNER)
open_stage $build/3_place.odb [list $corner]
set_session_corner

# The constraints without the driving cell, which write_timing_model would fold into every arc
set timing_view 1
read_constraints func
estimate_parasitics -placement

# Clocks are still ideal, so the view carries no insertion delay yet
write_timing_model -scene $corner -library_name ${design_top}_$corner -cell_name $design_top $build/${design_top}_$corner.lib
puts "views: wrote $build/${design_top}_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design_top.lef
    # Gate areas from the cells on each input's net and obstructions over the outline, as in the
    # routed views
    write_port_pins $build/$design_top.pins
    exec python3 scripts/sram_views.py --lef $build/$design_top.lef --pins $build/$design_top.pins --cells $kit_cell_lef
    puts "views: wrote $build/$design_top.lef"
}
