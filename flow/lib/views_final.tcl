# Abstract and timing view of the routed level, one corner per session

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/abstract_pins.tcl
source flow/lib/report_tree.tcl

# One corner only: with several loaded, every view would get the slow clock-to-output. VIEW_STAGE=grt
# writes the views of the globally routed partition, with parasitics estimated from placement, so the
# top can start while the partition is routed in detail.
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views $build/[expr {$stage eq "grt" ? "early" : "final"}]
open_stage $build/[expr {$stage eq "grt" ? "5_1_grt" : "6_final"}].odb [list $corner]
set_session_corner
file mkdir $views

# The constraints without the driving cell, which write_timing_model would fold into every arc.
# They are read once the parasitics are in, so that the port delays count from the mean arrival,
# and the extracted parasitics are read again after the loads that they set.
set timing_view 1
set ::clock_tree_built 1
if {$stage eq "grt"} {
    estimate_parasitics -placement
    read_constraints func
    estimate_parasitics -placement
} else {
    read_spef $build/6_final_$corner.spef
    read_constraints func
    read_spef $build/6_final_$corner.spef
}

# Latency, skew and clock-pin slew at this corner alone
report_clock_tree views $views/clock_$corner.rpt

# The clock is propagated, so the view carries the partition's own insertion delay
write_timing_model -scene $corner -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
puts "views: wrote $views/${design_top}_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
    # The abstract has no antenna values: give each input the gate area of the cells on its net
    # inside the partition (its port buffer), and no pin a diffusion area, since the partition's
    # drivers and diodes join their pins through its own metal (scripts/sram_views.py). Its
    # obstructions cover the outline, so that it is the same at every stage.
    write_port_pins $views/$design_top.pins
    exec python3 scripts/sram_views.py --lef $views/$design_top.lef --pins $views/$design_top.pins --cells $kit_cell_lef
    puts "views: wrote $views/$design_top.lef"
}
