# ECO 1 timing rounds on the routed patch

source flow/lib/load.tcl
source flow/lib/antennas.tcl
source flow/$level/backend.tcl
source flow/$level/eco.tcl
source eco/eco1_lib.tcl
source eco/eco1_clean.tcl
set build $::env(ECO1_BUILD)

# Each round runs in sessions of its own: extraction, timing and repair (eco/eco1_repair_round.tcl),
# then detailed routing (eco/eco1_route.tcl). A round that finds the goals met ends the step.
set started [clock seconds]
lassign [clean_sessions $build/eco1_route.odb $build/eco1_route.drc.rpt $build/eco1_route_clean] markers current
if {$markers} { error "eco1: $markers detailed-routing markers left after the cleanup, see $build" }
for {set round 1} {1} {incr round} {
    set log $build/eco1_round_$round.log
    if {[catch {exec env ECO1_ROUND_IN=$current ECO1_ROUND_OUT=$build/eco1_round_${round}_global.odb ECO1_ROUND=$round \
            openroad -no_init -exit eco/eco1_repair_round.tcl >& $log} message]} {
        puts [exec tail -5 $log]
        error "eco1: repair round $round failed, see $log"
    }
    set summary ""
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
        if {[string match "eco1: *" $line]} { puts $line }
        if {[string match "eco1_repair: *" $line]} { set summary $line }
    }
    close $stream
    if {![regexp {^eco1_repair: (\d) needed, (\d+) cells$} $summary -> needed cells]} { error "eco1: round $round wrote no summary, see $log" }
    if {!$needed} break
    if {$round > $eco_rounds} {
        puts "eco1: the goals are still missed after $eco_rounds repair rounds"
        break
    }
    lassign [route_sessions $build/eco1_round_${round}_global.odb $build/eco1_round_$round.odb $build/eco1_round_${round}_route] markers tries
    puts "eco1: round $round, detailed routing left $markers markers"
    lassign [clean_sessions $build/eco1_round_$round.odb $build/eco1_round_$round.drc.rpt $build/eco1_round_${round}_clean] \
        markers current
    if {$markers} { error "eco1: $markers detailed-routing markers in round $round after the cleanup, see $build" }
}
file copy -force $current $build/eco1_timing.odb
step_time timing $started
