# Partition ECO settings

# Repair only what extraction shows below these margins
set eco_setup_margin 0.02
set eco_hold_margin 0.03
# One round: on the routed partition a round's detailed routing starts again from tens of
# thousands of markers, whatever the size of the change
set eco_rounds 1

# Port registers clocked more than the tolerance before the clock's mean on the extracted layout
# get a delay cell in front of their clock pin (see backend.tcl)
source flow/lib/port_align.tcl

proc eco_pending {} {
    return [align_port_registers clk slow $::port_align_skip {} $::port_align_eco_tolerance 0]
}

# Edits by hand on the routed database, ahead of the repair
proc eco_edits {} {
    align_port_registers clk slow $::port_align_skip $::port_align_cells $::port_align_eco_tolerance 0
}

# Slew and capacitance are not repaired here (eco_repair_electrical). A round that buffered
# scan_out[2] and ran repair_design on the 123 pins over their slew limit (30 cells) sent detailed
# routing back to 37,000 markers, and it still had 17,000 after five iterations of 13 minutes.
