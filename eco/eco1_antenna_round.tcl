# ECO 1 antenna round on a routed database

source flow/lib/load.tcl
source flow/lib/antennas.tcl
source flow/$level/backend.tcl
source eco/eco1_lib.tcl
set build $::env(ECO1_BUILD)
set round $::env(ECO1_ROUND)

open_stage $::env(ANTENNA_IN)
source flow/$level/clock.tcl
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
set block [ord::get_db_block]

set report [file rootname $::env(ANTENNA_OUT)].drc.rpt
set violations [check_antennas -report_file [file rootname $::env(ANTENNA_OUT)].antenna.rpt]
set diodes 0
set markers 0
if {$violations} {
    # Take out the fill beside the gates of the nets that break the rules, and nothing else
    set nets {}
    set stream [open [file rootname $::env(ANTENNA_OUT)].antenna.rpt]
    foreach line [split [read $stream] "\n"] { if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} { dict set nets $name 1 } }
    close $stream
    set boxes {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [iterm_point $iterm] x y
            lappend boxes [list [expr {$x - 10000}] [expr {$y - 3000}] [expr {$x + 10000}] [expr {$y + 3000}]]
        }
    }
    set taken 0
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr taken
                break
            }
        }
    }
    puts "eco1: antenna round $round, $violations nets break the rules, $taken fill cells taken out beside their gates"

    # repair_antennas names its diodes ANTENNA_N and stops on a database that holds such names
    # already (flow/lib/antennas.tcl); the release's diodes keep theirs, under another name meanwhile
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ANTENNA_* $name]} {
            $inst rename "eco1_kept_$name"
            dict set kept "eco1_kept_$name" $name
        }
    }
    set locked [lock_cells {}]
    set held {}
    foreach net [$block getNets] { if {[$net isDoNotTouch]} { lappend held $net; $net setDoNotTouch 0 } }
    set before [llength [$block getInsts]]
    repair_antennas $antenna_diode -iterations 1
    foreach net $held { $net setDoNotTouch 1 }
    unlock_cells $locked
    set diodes [expr {[llength [$block getInsts]] - $before}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ANTENNA_* $name]} { $inst rename "eco1_antenna_${round}_[string range $name 8 end]" }
    }
    dict for {temporary name} $kept { [$block findInst $temporary] rename $name }
    check_placement -verbose

    if {$::env(ANTENNA_REWIRE) ne ""} {
        puts "eco1: wires destroyed on [rewire_cells $::env(ANTENNA_REWIRE)] nets of the cells named by DRT-1231"
    }
    detailed_route -output_drc $report -verbose 1
    set markers [count_markers $report]
    filler_placement -prefix ECO1_FILL_A${round}_ $fill_cells
    set dont_touch [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
    foreach inst $dont_touch { $inst setDoNotTouch 0 }
    global_connect
    foreach inst $dont_touch { $inst setDoNotTouch 1 }
}
set left [check_antennas]
write_db $::env(ANTENNA_OUT)
puts "antenna_round: $violations nets broke the rules, $diodes diodes, $markers markers, $left nets left"
