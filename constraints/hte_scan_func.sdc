# Top scan ports, functional mode

# scan_en is held 0 in this mode, so every flop loads D and no value on a chain is ever captured.
# The chains run the length of the strip from the west pins and have no budget at 1 GHz.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
