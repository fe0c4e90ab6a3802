# The top's settings for the antenna round (flow/lib/route_antennas.tcl): its cells are placed
# with padding on the tie cells alone, so the placement check after the diodes asks for no more
set route_global_padding 0
