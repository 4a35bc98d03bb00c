# Routing of a metal-only change in the router

# Hold a changed net to a range of layers
# laypnr's own set_net_routing keeps the net's wires within the range and
# routes only what is missing, so an old wire stays where it serves.
proc limit_net_layers {net_names layers} {
    set_net_routing -layers $layers [get_nets $net_names]
}

# Route the changed nets and count the faults left
# -bridge_antennas cures antennas with metal bridges alone, because a diode
# would change the base layers. check_wiring counts opens, dead ends and rings.
proc route_metal_only {drc_report} {
    detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
    return [check_wiring]
}
