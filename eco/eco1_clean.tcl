# ECO 1 cleanup sessions

# Routes the nets named by a routing's markers anew, in sessions of their own
# (eco/eco1_route_clean.tcl), until no marker is left or the tries run out. Writes PREFIX_N.odb
# and its report for each try; returns the markers left, the last database and its report.
proc clean_sessions {database report prefix {tries 2}} {
    set markers [count_markers $report]
    for {set try 1} {$markers && $try <= $tries} {incr try} {
        set out ${prefix}_$try.odb
        set log ${prefix}_$try.log
        if {[catch {exec env ECO1_CLEAN_IN=$database ECO1_CLEAN_REPORT=$report ECO1_CLEAN_OUT=$out \
                openroad -no_init -exit eco/eco1_route_clean.tcl >& $log} message]} {
            puts [exec tail -5 $log]
            error "eco1: cleanup $try failed, see $log"
        }
        set summary ""
        set stream [open $log]
        foreach line [split [read $stream] "\n"] {
            if {[string match "eco1: cleanup*" $line]} { puts $line }
            regexp {^eco1_clean: (\d+) markers$} $line -> summary
        }
        close $stream
        if {$summary eq ""} { error "eco1: cleanup $try wrote no summary, see $log" }
        puts "eco1: cleanup $try, $markers markers before, $summary after"
        set markers $summary
        set database $out
        set report [file rootname $out].drc.rpt
    }
    return [list $markers $database $report]
}
