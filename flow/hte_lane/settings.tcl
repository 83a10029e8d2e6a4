# Lane settings

# Route signals and clocks on M2 to M6
# M1 carries the cell pins and rails, and M7 and above belong to the top.
set_routing_layers -signal M2-M6 -clock M2-M6
