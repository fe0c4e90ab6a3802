# Scan chain trace of one level

set level $::env(LEVEL)
set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)
set netlist [expr {[info exists ::env(SCAN_NETLIST)] ? $::env(SCAN_NETLIST) : ""}]
set lockup_latch_pattern sky130_fd_sc_hd__dlxtn_*

set_thread_count 1
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "sim-scan: $database holds [$block getName], not $level" }
puts "sim-scan: read $database"

# Write the netlist without power pins. A final database comes with the netlist that the flow wrote
# from it, which is simulated as it is, so nothing is written then.
if {$netlist ne ""} {
    write_verilog $netlist
    puts "sim-scan: wrote $netlist"
}

# Blocks whose chains the level's chains may enter
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} { dict set blocks [$inst getName] [$master getName] }
}

# Write empty modules for the macros that no chain enters. The others are simulated from their own
# netlists.
set stubs [open $out/stubs.v w]
puts $stubs "// Empty macro modules for the scan shift simulation, written by scripts/sim_scan.tcl\n"
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $used && [$master getName] ni [dict values $blocks]} {
        lappend used [$master getName]
    }
}
foreach name [lsort $used] {
    set master [[ord::get_db] findMaster $name]
    set ports {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set index -1
        if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> pin index]} {}
        if {![dict exists $ports $pin]} { dict set ports $pin [list [string tolower [$mterm getIoType]] $index $index] }
        lassign [dict get $ports $pin] direction low high
        dict set ports $pin [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    }
    puts $stubs "module $name ([join [dict keys $ports] {, }]);"
    dict for {pin entry} $ports {
        lassign $entry direction low high
        set range [expr {$high >= 0 ? "\[$high:$low\] " : ""}]
        puts $stubs "    $direction $range$pin;"
    }
    puts $stubs "endmodule\n"
    puts "sim-scan: stub for $name, [dict size $ports] ports"
}
close $stubs

# Port that clocks a pin, through the clock tree's buffers, inverters, delay cells and clock gates.
# The flow's own search stops at the delay cells that balance the built clock tree.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv|dly)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Scan endpoints reached from a net through buffers, inverters and lockup latches:
# {kind object inverted latches}, kind flop (at its SCD), block ({inst index}, at a block's
# scan_in[index]) or port
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0 {}]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted latches
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm $inverted $latches] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match *__sdf* $master] && $pin eq "SCD"} {
                lappend found [list flop $inst $inverted $latches]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                lappend found [list block [list $inst $index] $inverted $latches]
            } elseif {[string match $::lockup_latch_pattern $master] && $pin eq "D"} {
                # A lockup latch passes the bit within the same cycle, so it adds no delay
                lappend queue [list [[$inst findITerm Q] getNet] $inverted [concat $latches [list $inst]]]
            } elseif {[regexp {__(clk)?(buf|inv|dly)} $master]} {
                set flip [regexp {inv} $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ $flip}] $latches]
                    }
                }
            }
        }
    }
    return $found
}

# Follow each chain from scan_in[k] to scan_out[k]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "sim-scan: no scan_in ports in $database" }

set report [open $out/chains.txt w]
set problems 0
set on_chain 0
array set chain_of {}
set used_segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set inverted 0
    set latches 0
    set segments {}
    set from "scan_in\[$chain\]"
    set ending ""
    while {$ending eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set ending "[llength $loads] scan loads after $from"
            break
        }
        lassign [lindex $loads 0] kind object flip passed
        set inverted [expr {$inverted ^ $flip}]
        incr latches [llength $passed]
        foreach latch $passed {
            set clock [clock_port [$latch findITerm GATE_N]]
            if {$clock ni $clocks} { lappend clocks $clock }
        }
        if {$kind eq "block"} {
            lassign $object inst index
            set segment "[$inst getName]/$index"
            if {$segment in $used_segments} {
                set ending "$segment is already on a chain"
                break
            }
            lappend used_segments $segment
            lappend segments $segment
            set clock [clock_port [$inst findITerm clk]]
            if {$clock ni $clocks} { lappend clocks $clock }
            set from $segment
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            if {$net eq "NULL"} { set ending "nothing on the scan_out\[$index\] pin of [$inst getName]" }
            continue
        }
        if {$kind eq "port"} {
            set name [$object getName]
            set ending [expr {$name eq "scan_out\[$chain\]" ? "ok" : "ends at $name"}]
            break
        }
        if {[info exists chain_of([$object getName])]} {
            set ending "[$object getName] is already on chain $chain_of([$object getName])"
            break
        }
        lappend flops $object
        set chain_of([$object getName]) $chain
        incr on_chain
        set clock_pin [$object findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set ending "[$object getName] has no rising-edge clock pin"
            break
        }
        set clock [clock_port $clock_pin]
        if {$clock ni $clocks} { lappend clocks $clock }
        set from [$object getName]
        set net [[$object findITerm Q] getNet]
    }
    if {[llength $clocks] != 1} { set ending "clocks {$clocks} on one chain" }
    if {$ending ne "ok"} { incr problems }
    set first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}]
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
    puts $report "chain $chain clock [join $clocks ,] length [llength $flops] inverted $inverted latches $latches\
        segments {$segments} trace {$ending} first {$first} last {$last}"
    puts "sim-scan: chain $chain on [join $clocks ,], [llength $flops] flops, [llength $segments] segments,\
        $latches latches, inverted $inverted, trace $ending"
}
dict for {name master} $blocks { puts $report "block $name $master" }

# Every scan flop must sit on a chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set missing [expr {$scan_flops - $on_chain}]
puts $report "flops $scan_flops on_chains $on_chain"
close $report
puts "sim-scan: $scan_flops scan flops, $on_chain on chains"
if {$missing} { puts "sim-scan: $missing scan flops on no chain" }
