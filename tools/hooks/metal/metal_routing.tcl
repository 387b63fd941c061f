# laypnr's detailed_route cures antennas as it routes; held to metal bridges, it adds no cell.
# repair_antennas -spare_given leaves the wire that a tapped net brought from the DEF and
# bridges only on its new branch.
lappend route_options -bridge_antennas
lappend antenna_options -spare_given

# The changed nets keep to Metal2-Metal4 by a layer range of their own as well.
set_net_routing -layers Metal2-Metal4 [get_nets $changed]
