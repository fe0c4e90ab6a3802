# Antenna repair on a routed database, shared by the antenna rounds after detailed routing and by
# the ECO. Each round runs in a session of its own (flow/lib/antenna_round.tcl).

# repair_antennas names its diodes ANTENNA_0, ANTENNA_1 and so on. On a database that already held
# its diodes of global routing under those names, it stopped OpenROAD (signal 11 in setDiodeLoc,
# from dbInst::getBBox; run R6 and a trial on its routed partition); with those diodes renamed
# first it ran. The diodes that are there take a name of their own first: antenna_TAG_N.
proc rename_diodes {tag} {
    set renamed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match ANTENNA_* $name]} {
            $inst rename "antenna_${tag}_[string range $name 8 end]"
            incr renamed
        }
    }
    return $renamed
}

# Diodes beside the gates that break the antenna rules on the routed wires. repair_antennas places
# them with the detailed placer, which moves neighbours by a few sites, and the caller's detailed
# routing then mends the wires around them. Nets held against repair (the top's H-tree) take
# diodes too. Returns the number of diodes placed.
proc repair_routed_antennas {diode tag} {
    set block [ord::get_db_block]
    rename_diodes $tag
    set before [llength [$block getInsts]]
    set held {}
    foreach net [$block getNets] { if {[$net isDoNotTouch]} { lappend held $net; $net setDoNotTouch 0 } }
    repair_antennas $diode -iterations 1
    foreach net $held { $net setDoNotTouch 1 }
    check_placement -verbose
    global_connect
    return [expr {[llength [$block getInsts]] - $before}]
}

# The markers in a detailed-routing report. The router writes one after every run, empty when it
# leaves no marker, so a missing report fails the stage.
proc count_markers {report} {
    if {![file exists $report]} { error "route: no detailed-routing report $report" }
    set markers 0
    set stream [open $report]
    foreach line [split [read $stream] "\n"] { if {[string match "violation type:*" $line]} { incr markers } }
    close $stream
    return $markers
}

# Antenna rounds on a routed database, each in a session of its own, until no net breaks the rules,
# the router leaves a marker or the rounds run out. Reads database, writes out (the input itself
# when no round was needed), and returns {rounds nets_left markers}.
proc antenna_rounds {database out rounds tag log_prefix} {
    set current $database
    set left -1
    set markers 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set next [file rootname $out]_round_$round.odb
        set log ${log_prefix}_$round.log
        # A round whose router stops on DRT-1231 (a pin without an access point) fails. Run R8
        # moved that pin's cell a few sites and ran the round again: the router reported no marker
        # but left the moved cell's six nets open (the sign-off's routing and LVS checks), since it
        # kept their old wires.
        if {[catch {exec env LEVEL=$::level THREADS=$::env(THREADS) ANTENNA_IN=$current ANTENNA_OUT=$next \
                ANTENNA_TAG=${tag}_$round openroad -no_init -exit flow/lib/antenna_round.tcl >& $log} message]} {
            error "antennas: round $round failed, see $log"
        }
        set summary ""
        set stream [open $log]
        foreach line [split [read $stream] "\n"] { if {[string match "antenna_round: *" $line]} { set summary $line } }
        close $stream
        if {![regexp {^antenna_round: (\d+) nets broke the rules, (\d+) diodes, (\d+) markers, (\d+) nets left$} \
                $summary -> before diodes markers left]} {
            error "antennas: round $round wrote no summary, see $log"
        }
        puts "antennas: round $round, $before nets broke the rules, $diodes diodes, $markers markers, $left nets left"
        set current $next
        if {!$before || !$left || $markers} break
    }
    file copy -force $current $out
    return [list [expr {min($round, $rounds)}] $left $markers]
}
