# The top's register tree: leaf drive, lockup latches and balancing by leaf net

# Every clock buffer master of the tree, weakest first
set ::tree_buffer_ladder {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Registers whose clock pin's slew (worst loaded corner, placement estimate) is over the limit:
# their net's driver gets the next stronger clock buffer, so that the registers keep the depth of
# the registers around them. A net whose driver cannot grow (a clock gate, or the strongest
# buffer) moves its registers onto a leaf buffer of their own, which balancing then evens out.
proc strengthen_slow_leaves {limit buffer} {
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set nets {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && ![$net isDoNotTouch]} { dict set nets [$net getName] $net }
    }
    set grown 0
    set split 0
    foreach net [dict values $nets] {
        set driver [$net getFirstOutput]
        set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        set step [lsearch $::tree_buffer_ladder $master]
        if {$step >= 0 && $step < [llength $::tree_buffer_ladder] - 1} {
            set stronger [[ord::get_db] findMaster [lindex $::tree_buffer_ladder [expr {$step + 1}]]]
            [$driver getInst] swapMaster $stronger
            incr grown
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_clock_sink $iterm]} {
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {![llength $pins]} continue
        insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clock_leaf
        incr split
    }
    estimate_parasitics -placement
    puts "clock: $grown leaf drivers strengthened and $split leaves split for clock-pin slew over [format %.2f $limit] ns"
    return [expr {$grown + $split}]
}

# Lockup latches take the clock at their falling edge, which comes earlier through the tree's
# buffers than the rising edge of the flops beside them: the latches of each leaf net that they
# share with flops move onto a leaf buffer of their own beside them, driven from the net above
# that leaf's driver, so that they keep its depth and balancing can delay them alone. (A buffer
# below the shared leaf would be delayed twice, with the flops' leaf and on its own.)
proc split_latch_leaves {master} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match *dlxtn* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GATE_N] getNet]
        if {$net ne "NULL"} { dict lappend nets [$net getName] [$inst findITerm GATE_N] }
    }
    set split 0
    dict for {name latches} $nets {
        set net [$block findNet $name]
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && $iterm ni $latches} { incr others }
        }
        if {!$others} continue
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "clock: no clock input on [$driver getName], the driver of $name" }
        set x 0.0
        set y 0.0
        foreach iterm $latches {
            lassign [terminal_centre $iterm] latch_x latch_y
            set x [expr {$x + $latch_x / [llength $latches]}]
            set y [expr {$y + $latch_y / [llength $latches]}]
        }
        set buffer_name "clock_latch_[incr split]"
        place_inst -name $buffer_name -cell $master -location [list $x $y] -status PLACED
        set buffer [$block findInst $buffer_name]
        [$buffer findITerm A] connect [$input getNet]
        connect_new_net ${buffer_name}_clk [$buffer findITerm X] $latches
    }
    puts "clock: [dict size $nets] leaf nets with lockup latches, $split of them shared with flops and split"
    return $split
}

# Mean latency of each leaf at the corner: {group {family value}}. A group is the net that clocks
# the registers, or the clock gate itself where the gate's output clocks them; its family is the
# clock gate root or the free root, as in balance_to_target.
proc leaf_group_latencies {corner free_root gates_root {clock clk} {blocks hcm_partition}} {
    set block [ord::get_db_block]
    set groups {}
    set families {}
    set latencies [::clock_arrival::latencies $blocks]
    if {![dict exists $latencies $clock]} { return {} }
    dict for {pin corners} [dict get $latencies $clock] {
        if {[skipped_in_balance [get_full_name $pin]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set group [$net getName]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *clkp* [[[$driver getInst] getMaster] getName]]} {
            set group [[$driver getInst] getName]
        }
        set gated [expr {![[$inst getMaster] isBlock] && [clock_group_of $inst] ne "free"}]
        dict set families $group [expr {$gated ? $gates_root : $free_root}]
        dict lappend groups $group [sta::time_sta_ui [dict get $corners $corner]]
    }
    return [dict map {group values} $groups { list [dict get $families $group] [mean $values] }]
}

# Delays one leaf group: a clock gate by a cell in front of its clock pin, a leaf net by a cell in
# front of the buffer that drives it
proc delay_leaf_group {group master} {
    set block [ord::get_db_block]
    set inst [$block findInst $group]
    if {$inst ne "NULL"} {
        delay_in_front [$inst findITerm CLK] $master
        return
    }
    set net [$block findNet $group]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { error "clock: no driven net $group" }
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { error "clock: no clock input on [$driver getName], the driver of $group" }
    delay_in_front $input $master
}

# Brings the top's registers to the target latency at the corner, leaf by leaf: each family first
# gets a common delay behind its root until its latest leaf reaches the target, then each earlier
# leaf a delay of its own. Groups are leaf nets in both families, so that a leaf below a clock gate
# that is later than its gate's other leaves is not hidden in the gate's mean.
proc balance_leaves_to_target {target corner free_root gates_root cells tolerance rounds} {
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set families [dict create $free_root {} $gates_root {}]
        dict for {group entry} [leaf_group_latencies $corner $free_root $gates_root] {
            lassign $entry root value
            dict set families $root $group $value
        }
        set inserted 0
        dict for {root groups} $families {
            if {![dict size $groups]} continue
            set gap [expr {$target - [tcl::mathfunc::max {*}[dict values $groups]]}]
            set master [delay_cell_for $gap $cells $tolerance]
            if {$gap > $tolerance && $master ne ""} {
                delay_after $root $master
                puts [format "clock: round %d, latest leaf below %s %.3f ns early, %s behind the root" \
                    $round [$root getName] $gap $master]
                incr inserted
                continue
            }
            set trimmed 0
            dict for {group value} $groups {
                set gap [expr {$target - $value}]
                set master [delay_cell_for $gap $cells $tolerance]
                if {$gap <= $tolerance || $master eq ""} continue
                delay_leaf_group $group $master
                incr trimmed
            }
            if {$trimmed} { puts "clock: round $round, $trimmed leaves below [$root getName] delayed on their own" }
            incr inserted $trimmed
        }
        incr added $inserted
        if {!$inserted} break
    }
    estimate_parasitics -placement
    set values [lmap {group entry} [leaf_group_latencies $corner $free_root $gates_root] { lindex $entry 1 }]
    puts [format "clock: %d delay cells, leaf means from %.3f to %.3f ns at %s, target %.3f ns" $added \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner $target]
    return $added
}
