# Top settings

# Route signals and clocks on M2 to M7
# M8 and M9 carry only the supply straps from the bumps.
set_routing_layers -signal M2-M7 -clock M2-M7
