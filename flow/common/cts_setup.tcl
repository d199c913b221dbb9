# Clock tree setup

# Estimate clock wires as M5, where the tree's trunks run
#
# The platform prices clock wires at an average of 51 ohm/um, while M5 has 19,
# which overstates the insertion delay that the tree balances.
set_wire_rc -clock -layer M5
