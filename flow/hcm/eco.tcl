# Top ECO settings

# Repair only what extraction shows below these margins
set eco_setup_margin 0.02
set eco_hold_margin 0.03
# One kind of repair a round (see flow/lib/eco.tcl): setup first, then hold
set eco_rounds 2

# Slew and capacitance are not repaired here (eco_repair_electrical). The routed top has 380 pins
# over the SDC's 0.75 ns at the slow corner: long nets, the scan_mode net to the partitions and
# the clock gates' test enables (4.3 ns), which repair_design leaves alone while case analysis
# holds scan_mode, and the constant link inputs of the outer partitions (up to 2.0 ns), whose tie
# cells stand beside the partition's outline up to 700 um from the pin. On the routed top,
# repair_design with scan_mode freed brought the 380 to 95 (the rest mostly those tie nets), but
# as a second round's repair, after the setup round, it stopped on RSZ-0074 (no global route to a
# net that the first round's detailed routing had changed).

# Edits by hand on the routed database, ahead of the repair
proc eco_edits {} {}
