# Netlist of a placed database

read_db $::env(STAGE_ODB)

# Write the logic cells only, since fill and taps carry no function
write_verilog $::env(NETLIST_OUT)
