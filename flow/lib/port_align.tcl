# Port registers near the clock's mean arrival

# The port budgets count from the clock's mean arrival at the registers, so a register on a port
# path that the tree clocks well before the mean eats into its port's budget. Such registers
# get a delay cell of their own in front of their clock pin.

# Clock pins of the registers that a data port reaches or that reach a data output. The clock,
# the reset and the scan ports are left out.
proc port_register_clock_pins {skip_ports} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {[lsearch -glob $skip_ports [regsub {\[.*} $name {}]] < 0} { lappend inputs $port }
    }
    set outputs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[lsearch -glob $skip_ports [regsub {\[.*} $name {}]] < 0} { lappend outputs $port }
    }
    set instances {}
    foreach pin [sta::get_fanout -from $inputs -endpoints_only -flat] { dict set instances [get_full_name [$pin instance]] 1 }
    foreach pin [sta::get_fanin -to $outputs -startpoints_only -flat] {
        if {[$pin instance] ne "NULL"} { dict set instances [get_full_name [$pin instance]] 1 }
    }
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[dict exists $instances [get_full_name [$pin instance]]]} { lappend pins $pin }
    }
    return $pins
}

# Delays each port register clocked more than tolerance before the clock's mean at the named
# corner by the longest cell that passes the mean by less than the tolerance. cells: {master
# delay_ns ...}; with none, the registers are only counted. With estimate 0 the parasitics already read (extraction) are used as they are.
proc align_port_registers {clock corner skip_ports cells tolerance {estimate 1}} {
    if {$estimate} { estimate_parasitics -placement }
    set cells [lsort -real -decreasing -stride 2 -index 1 $cells]
    set latencies [dict get [::clock_arrival::latencies] $clock]
    set values {}
    dict for {pin corners} $latencies { lappend values [sta::time_sta_ui [dict get $corners $corner]] }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set pins [port_register_clock_pins $skip_ports]
    set early 0
    set late 0
    set worst 0.0
    foreach pin $pins {
        if {![dict exists $latencies $pin]} continue
        set gap [expr {$mean - [sta::time_sta_ui [dict get $latencies $pin $corner]]}]
        set worst [expr {max($worst, abs($gap))}]
        if {$gap < -$tolerance} { incr late; continue }
        if {$gap <= $tolerance} continue
        if {$cells eq ""} { incr early; continue }
        set best ""
        foreach {master delay} $cells {
            if {$delay <= $gap + $tolerance} { set best $master; break }
        }
        if {$best eq ""} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        insert_buffer -buffer_cell $best -load_pins [list $pin] -buffer_name clock_port -location [list $x $y]
        puts [format "clock: port register %s %.3f ns before the mean, %s" [get_full_name $pin] $gap $best]
        incr early
    }
    puts [format "clock: %d port registers, mean %.3f ns at %s, worst %.3f ns from it; %d delayed, %d later than %.3f ns" \
        [llength $pins] $mean $corner $worst $early $late $tolerance]
    if {$early && $estimate} {
        detailed_placement
        estimate_parasitics -placement
    }
    return $early
}
