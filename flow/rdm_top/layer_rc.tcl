# Top metal resistance

# Give M8 and M9 the extraction rules' resistance
#
# The platform leaves both at zero, which stops the final report's drop
# analysis of the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
