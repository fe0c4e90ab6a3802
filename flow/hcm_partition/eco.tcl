# Partition ECO settings

# Repair only what extraction shows below these margins
set eco_setup_margin 0.02
set eco_hold_margin 0.03
# One round: on the routed partition each round's detailed routing starts again from some 8,000
# markers and takes the better part of an hour, whatever the size of the change
set eco_rounds 1

# Port registers clocked more than the tolerance before the clock's mean on the extracted layout
# get a delay cell in front of their clock pin (see backend.tcl)
source flow/lib/port_align.tcl

# Output ports that meet logic get a buffer of their own
source flow/lib/port_buffers.tcl

proc eco_pending {} {
    set registers [align_port_registers clk slow $::port_align_skip {} $::port_align_eco_tolerance 0]
    return [expr {$registers + [buffer_bare_outputs]}]
}

# Edits by hand on the routed database, ahead of the repair
proc eco_edits {} {
    align_port_registers clk slow $::port_align_skip $::port_align_cells $::port_align_eco_tolerance 0
    buffer_bare_outputs sky130_fd_sc_hd__buf_4
}

# Pins over their slew or capacitance limit on the extraction are repaired too: global routing's
# repair meets them on its estimate, but the antenna diodes that follow it stand beside the gates
# that they guard and lengthen some long nets to the link registers past the limit (123 pins at
# the slow corner in the routed partition)
set eco_repair_electrical 1
