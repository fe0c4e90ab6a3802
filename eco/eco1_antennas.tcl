# ECO 1 antenna rounds

source flow/lib/load.tcl
source flow/lib/antennas.tcl
source flow/$level/backend.tcl
source eco/eco1_lib.tcl
source eco/eco1_clean.tcl
set build $::env(ECO1_BUILD)

# The release's ECO runs two rounds (flow/lib/eco.tcl), each in a session of its own. A round whose
# router stops on DRT-1231 runs again with the named cells' nets destroyed.
set started [clock seconds]
set rounds 2
set current $build/eco1_timing.odb
set left -1
for {set round 1} {$round <= $rounds} {incr round} {
    set next $build/eco1_antenna_round_$round.odb
    set rewire {}
    for {set try 1} {1} {incr try} {
        set log $build/eco1_antenna_round_${round}_try_$try.log
        if {![catch {exec env ECO1_ROUND=$round ANTENNA_IN=$current ANTENNA_OUT=$next ANTENNA_REWIRE=[join $rewire] \
                openroad -no_init -exit eco/eco1_antenna_round.tcl >& $log} message]} break
        set named [access_failures $log]
        set new [lmap cell $named { expr {$cell in $rewire ? [continue] : $cell} }]
        if {$try > 3 || ![llength $new]} { error "eco1: antenna round $round failed, see $log" }
        lappend rewire {*}$new
        puts "antennas: round $round stopped on DRT-1231 at [join $new {, }]; routing their nets anew"
    }
    set summary ""
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
        if {[string match "antenna_round: *" $line]} { set summary $line }
        if {[string match "eco1: *" $line]} { puts $line }
    }
    close $stream
    if {![regexp {^antenna_round: (\d+) nets broke the rules, (\d+) diodes, (\d+) markers, (\d+) nets left$} \
            $summary -> before diodes markers left]} {
        error "eco1: antenna round $round wrote no summary, see $log"
    }
    puts "antennas: round $round, $before nets broke the rules, $diodes diodes, $markers markers, $left nets left"
    set current $next
    if {$markers} {
        lassign [clean_sessions $next [file rootname $next].drc.rpt $build/eco1_antenna_round_${round}_clean] markers current
    }
    if {$markers} { error "eco1: $markers detailed-routing markers in antenna round $round after the cleanup, see $build" }
    if {!$before || !$left} break
}
file copy -force $current $build/eco1_antennas.odb
puts "eco1: antennas, $left nets break the rules after the rounds"
step_time antennas $started
