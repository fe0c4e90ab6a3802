# The partition's settings for the antenna rounds after detailed routing (flow/lib/route_antennas.tcl)
#
# Up to three rounds, each in a session of its own. On run R6's routed partition the first round
# placed 86 diodes and left 3 nets, the second 1 diode and no marker. This overrides the single
# round that flow/hcm_partition/backend.tcl still names: that file is an input of the clock tree,
# and a change there would route the partition again for nothing.
set antenna_rounds 3
