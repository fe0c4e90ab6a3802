# Top ECO settings

# Repair only what extraction shows below these margins
set eco_setup_margin 0.02
set eco_hold_margin 0.03
# One kind of repair a round (see flow/lib/eco.tcl): setup first, then hold.
set eco_rounds 2

# Edits by hand on the routed database, ahead of the repair
proc eco_edits {} {}
