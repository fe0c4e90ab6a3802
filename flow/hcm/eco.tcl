# Top ECO settings

# Repair only what extraction shows below these margins
set eco_setup_margin 0.02
set eco_hold_margin 0.03
# No repair rounds yet. On the routed top, repair_timing stopped on RSZ-0074 (a net's incremental
# global route reached one of its two pins) after 7 resizes, with 399 endpoints missing by up to
# 1.37 ns, so the stage only extracts and reports, and the misses stand in the sign-off.
set eco_rounds 0

# Edits by hand on the routed database, ahead of the repair
proc eco_edits {} {}
