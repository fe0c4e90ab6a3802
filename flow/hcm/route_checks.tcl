# The top's checks of its routed layout, sourced by flow/lib/route_antennas.tcl before the
# database is written: the H-tree joins only its own buffers and taps, and the wires of its nets

source flow/lib/htree.tcl
check_htree route clk hcm_partition clk
report_wire_length -net [htree_net_names clk] -detailed_route -verbose
