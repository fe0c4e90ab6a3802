# Partition ECO settings

# Repair only what extraction shows below these margins
set eco_setup_margin 0.02
set eco_hold_margin 0.03
# Slew, capacitance and setup in a round, hold in a round of its own (see flow/lib/eco.tcl). A
# round routes only the nets that it changes and the wires that its moved cells disturb: on run
# R6's routed partition, a trial round that resized 8 cells for their slews and delayed 5 port
# registers began detailed routing at 1,647 markers and ended at none.
set eco_rounds 3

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

# Slew and capacitance are repaired on the routed partition. Run R6's routed partition had 25 pins
# over their slew limit and 3 over their capacitance limit at the slow corner.
set eco_repair_electrical 1
