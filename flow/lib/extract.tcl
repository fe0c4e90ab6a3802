# Extraction of a routed database at every corner

# Runs in a session of its own, because extraction changes the router's wires in the database that
# it reads, and a later detailed_route on that database stops on them (DRT-1010)
source flow/lib/load.tcl

read_libraries {slow}
read_db $::env(EXTRACT_DB)
foreach {name liberty_corner extraction} $kit_corners {
    extract_parasitics -ext_model_file $kit_rules_dir/rules.openrcx.sky130A.$extraction.calibre
    write_spef $::env(EXTRACT_OUT)_$name.spef
    puts "extract: wrote $::env(EXTRACT_OUT)_$name.spef"
}
