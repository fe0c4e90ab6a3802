# Wire parasitics from the kit's extraction rules

# Reads one corner's *.calibre rules and sets each routing layer's unit R and C. The estimate is a
# minimum-width wire between the layers below and above it, with a neighbour on the next track on
# each side. Calibrated on the routed partition at the slow corner: with a neighbour one free track
# away, the global-route estimate of the nets over 50 fF was 1.49 times below extraction (1,875
# nets) and the placement estimate 1.64 times; with the next track, the global-route estimate of
# those nets came within 0.1% of extraction, and nets under 20 fF came out above it. The short
# nets' excess is the router's own granularity; the long nets set the slews and the loads.
proc set_rc_from_rules {corner rules corner_lef} {
    set layers {li1 met1 met2 met3 met4 met5}
    set tech [[ord::get_db] getTech]
    set stream [open $rules]
    set text [read $stream]
    close $stream

    set tables {}
    set pattern {}
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {^Metal (\d+) (OVER \d+ UNDER \d+|OVER \d+|UNDER \d+)$} $line -> metal pattern]} {
            set rows {}
            continue
        }
        if {$pattern eq ""} continue
        if {[string match "DIST count*" $line]} continue
        if {[string match "END DIST*" $line]} {
            dict set tables $metal $pattern $rows
            set pattern {}
            continue
        }
        if {[llength $line] == 4} { lappend rows $line }
    }

    foreach metal [dict keys $tables] {
        set name [lindex $layers [expr {$metal - 1}]]
        set layer [$tech findLayer $name]
        set width [expr {[$layer getWidth] / 1000.0}]
        set pitch [expr {[$layer getPitch] / 1000.0}]
        set tracks [expr {[info exists ::rc_neighbour_tracks] ? $::rc_neighbour_tracks : 1}]
        set spacing [expr {$tracks * $pitch - $width}]
        set choice "OVER [expr {$metal - 1}] UNDER [expr {$metal + 1}]"
        if {![dict exists $tables $metal $choice]} { set choice "OVER [expr {$metal - 1}]" }
        if {![dict exists $tables $metal $choice]} { error "rc: no usable table for $name in $rules" }
        lassign [interpolate_rules_row [dict get $tables $metal $choice] $spacing] coupling fringe resistance
        set capacitance [expr {$fringe + 2 * $coupling}]
        set_layer_rc -corner $corner -layer $name -capacitance $capacitance -resistance $resistance
        puts [format "rc: %s %s C %.3f fF/um R %.3f ohm/um (%s, spacing %.2f um)" $corner $name \
            [expr {$capacitance * 1000}] [expr {$resistance * 1000}] $choice $spacing]
    }

    # Via resistances come from the kit's technology LEF of the same extraction corner
    set stream [open $corner_lef]
    set text [read $stream]
    close $stream
    set cut ""
    set vias 0
    foreach line [split $text "\n"] {
        if {[regexp {^LAYER (\S+)} $line -> cut]} continue
        if {[regexp {^\s*TYPE CUT} $line]} { set is_cut($cut) 1 }
        if {[info exists is_cut($cut)] && [regexp {^\s*RESISTANCE ([\d.]+) ;} $line -> ohms]} {
            if {[$tech findLayer $cut] ne "NULL"} {
                set_layer_rc -corner $corner -via $cut -resistance [expr {$ohms / 1000.0}]
                incr vias
            }
        }
    }
    if {$vias < 5} { error "rc: found only $vias via resistances in $corner_lef" }
}

proc interpolate_rules_row {rows spacing} {
    set below [lindex $rows 0]
    foreach row $rows {
        if {[lindex $row 0] >= $spacing} {
            set low [lindex $below 0]
            set high [lindex $row 0]
            set share [expr {$high > $low ? ($spacing - $low) / ($high - $low) : 0.0}]
            set result {}
            foreach index {1 2 3} {
                set a [lindex $below $index]
                set b [lindex $row $index]
                lappend result [expr {$a + $share * ($b - $a)}]
            }
            return $result
        }
        set below $row
    }
    return [lrange [lindex $rows end] 1 3]
}
