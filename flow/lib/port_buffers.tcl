# Output ports that meet logic without a buffer of their own

# The last flop of a scan chain may also feed the logic inside (scan_out[2] in the routed
# partition), and its net then reaches the port and the logic at once; sign-off asks for a buffer
# between them. With a master name, each such port gets a buffer of that master, placed on its
# driver and left for the caller to legalize; without one, the ports are only counted.
proc buffer_bare_outputs {{master_name ""}} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} { continue }
        set net [$bterm getNet]
        if {$net eq "NULL"} { continue }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$driver eq "" || $loads == 0} { continue }
        incr count
        if {$master_name eq ""} { continue }
        set name [string map {[ _ ] _} [$bterm getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] port_buffer_$name]
        set port_net [odb::dbNet_create $block port_net_$name]
        $bterm disconnect
        $bterm connect $port_net
        foreach iterm [$buffer getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} { continue }
            if {[$mterm getIoType] eq "INPUT"} { $iterm connect $net } else { $iterm connect $port_net }
        }
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco: output port [$bterm getName] met logic, buffered by port_buffer_$name"
    }
    return $count
}
