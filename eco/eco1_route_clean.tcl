# ECO 1 cleanup of the router's last markers

source flow/lib/load.tcl
source flow/lib/guides.tcl
source flow/lib/antennas.tcl
source flow/$level/backend.tcl
source eco/eco1_lib.tcl

open_stage $::env(ECO1_CLEAN_IN)
source flow/$level/clock.tcl
set block [ord::get_db_block]

# Signal nets named by the markers lose their wires and guides
set names {}
set stream [open $::env(ECO1_CLEAN_REPORT)]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
        if {![string match net:* $source]} continue
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] $net }
    }
}
close $stream
if {![dict size $names]} { error "eco1: no signal net in the markers of $::env(ECO1_CLEAN_REPORT)" }
puts "eco1: cleanup, [dict size $names] nets routed anew: [join [dict keys $names] {, }]"
set stream [open $::env(ECO1_BUILD)/eco1_patch.nets a]
foreach name [dict keys $names] { puts $stream $name }
close $stream

# The patch's global route ran with the release's layer adjustments and left overflow, some of it
# over the partitions and SRAMs, where the router can't follow. These nets are global-routed again
# without the adjustments, so that their guides stay in the hub, and every other net keeps its own.
set saved [save_guides]
destroy_wires [dict values $names]
global_route -congestion_iterations 50 -allow_congestion
restore_guides $saved $names

# Guides that still cross a macro below met5
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] } }
set crossing 0
dict for {name net} $names {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "met5"} continue
        set box [$guide getBox]
        foreach macro $macros {
            if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
                incr crossing
                break
            }
        }
    }
}
puts "eco1: cleanup, $crossing guides of those nets over a macro below met5"

set report [file rootname $::env(ECO1_CLEAN_OUT)].drc.rpt
detailed_route -output_drc $report -verbose 1
set markers [count_markers $report]
write_db $::env(ECO1_CLEAN_OUT)
puts "eco1_clean: $markers markers"
