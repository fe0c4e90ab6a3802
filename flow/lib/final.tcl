# Final database, hand-off files and extracted timing

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/report_tree.tcl
source flow/$level/backend.tcl

open_stage $build/5_eco.odb

# Database, DEF, netlist and constraints, written before extraction
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
set_session_corner
set ::clock_tree_built 1
read_constraints func
write_sdc $build/6_final.sdc

# Draw the layout without the fill cells, which would hide the density
remove_fillers
save_picture $build/6_final.shapes $build/6_final.png

# Extract every corner with the kit's rules
foreach {name liberty_corner extraction} $kit_corners {
    extract_parasitics -ext_model_file $kit_rules_dir/rules.openrcx.sky130A.$extraction.calibre
    write_spef $build/6_final_$name.spef
    puts "final: wrote $build/6_final_$name.spef"
}

# Time the extracted layout. The constraints are read again once the parasitics are in, so that
# the port delays count from the extracted mean arrival.
proc read_extracted {} {
    foreach corner $::session_corners { read_spef -corner $corner $::build/6_final_$corner.spef }
}
read_extracted
read_constraints func
read_extracted
report_utilization final
report_clock_tree final $build/6_final.clock.rpt
report_setup final $build/6_final.timing.rpt
report_hold final $build/6_final.hold.rpt
report_hold_buffers final hold $hold_buffer_limit_pct
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final.electrical.rpt
