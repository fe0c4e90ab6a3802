# Top ECO settings

# Repair only what extraction shows below these margins
set eco_setup_margin 0.02
set eco_hold_margin 0.03
# Slew, capacitance, setup and hold in every round (see flow/lib/eco.tcl)
set eco_rounds 4
set eco_hold_every_round 1

# Slew and capacitance are repaired on the routed top. Run R6's routed top had 289 pins over their
# slew limit at the slow corner (worst 1.385 ns for 0.75): long nets into the SRAMs' pins and nets
# whose global-route diodes lie far from the gate. Its ECO, with this round after the setup round,
# stopped on RSZ-0074; the rounds now take their parasitics from extraction and placement, not from
# the session's global routes (flow/lib/eco.tcl).
set eco_repair_electrical 1

# Edits by hand on the routed database, ahead of the repair: see below.

# Leaves that run late after routing. The tree is balanced on the placement estimate; after
# routing, run R6's top registers came out 0.16 ns later on average than the partitions' (taps
# 1.965 ns, against 2.036 ns estimated, while the top's leaves got later), and the skew across
# both levels read 0.706 ns for 0.70, set by leaves behind a balancing delay cell. Each leaf later
# than the partitions' earliest register by more than late_leaf_skew at the slow corner gets the
# next shorter cell of the ladder in place of the balancing cell in front of it, the same footprint
# or a smaller one.
source flow/lib/htree.tcl
source flow/lib/levels.tcl
set late_leaf_skew 0.63
set late_leaf_ladder {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_2}

# The balancing cells in front of late leaves: {cell latency}, and the limit
proc late_leaf_delays {} {
    set views [dict create slow [lsearch -inline [level_liberty slow {}] *hcm_partition_slow.lib]]
    set insertion [view_insertion $views clk]
    set taps [tap_arrivals hcm_partition clk]
    set earliest [tcl::mathfunc::min {*}[lmap {name corners} $taps { dict get $corners slow }]]
    set limit [expr {$earliest + [lindex [dict get $insertion slow] 0] + $::late_leaf_skew}]
    set leaves {}
    dict for {pin corners} [dict get [::clock_arrival::latencies hcm_partition] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set value [sta::time_sta_ui [dict get $corners slow]]
        set name [[$iterm getNet] getName]
        if {![dict exists $leaves $name] || $value > [dict get $leaves $name]} { dict set leaves $name $value }
    }
    set cells {}
    dict for {name value} $leaves {
        if {$value <= $limit} continue
        set net [[ord::get_db_block] findNet $name]
        for {set depth 0} {$depth < 3} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set step [lsearch $::late_leaf_ladder [[$inst getMaster] getName]]
            # A balancing cell of one leaf alone: its output drives the leaf's buffer only
            if {[string match clock_delay* [$inst getName]] && $step >= 0 && $step < [llength $::late_leaf_ladder] - 1
                    && [llength [[$driver getNet] getITerms]] == 2} {
                dict set cells [$inst getName] $value
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    return [list $limit $cells]
}

proc eco_pending {} {
    lassign [late_leaf_delays] limit cells
    puts [format "eco: %d balancing cells in front of leaves later than %.3f ns at slow" [dict size $cells] $limit]
    return [dict size $cells]
}

# Edits by hand on the routed database, ahead of the repair
proc eco_edits {} {
    lassign [late_leaf_delays] limit cells
    dict for {name value} $cells {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set shorter [lindex $::late_leaf_ladder [expr {[lsearch $::late_leaf_ladder $master] + 1}]]
        $inst swapMaster [[ord::get_db] findMaster $shorter]
        puts [format "eco: %s (%.3f ns at slow) from %s to %s" $name $value $master $shorter]
    }
    # The masters changed behind the resizer's back: without a fresh estimate and the round's
    # extraction read again, the repair that follows stopped on EST-0104 (inconsistent parasitics
    # state) on run R8's routed top, and ran with them (a trial on the same database)
    if {[dict size $cells]} {
        estimate_parasitics -placement
        read_parasitics $::parasitics_tag
    }
}

# repair_design aims this far (percent) under the slew and capacitance limits. Its buffers are
# placed on placement estimates, and their routes come out longer: with 10, a trial ECO on run
# R7's routed top left 61 and then 39 pins over the limit after its first two rounds.
set eco_slew_margin 25

# scan_mode's net to the clock gates' test enables is repaired too, freed from case analysis for
# the repair as at placement: after routing it read 0.80 ns at the slow corner in run R7
set eco_free_inputs $unbuffered_inputs
