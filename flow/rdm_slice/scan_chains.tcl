# Slice scan chains

# Stitch two chains on clk, scan bits 0 and 1, each starting and ending by
# the scan ports on the south edge
set scan_chains {clk {0 1}}
set scan_edge south
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
