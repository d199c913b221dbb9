# Top scan chains

# Stitch one chain on clk (scan bit 0) and one on reg_clk (scan bit 1), each
# starting and ending by the scan ports on the west edge
#
# Bits 2 to 11 belong to the partitions, which stitch their own chains.
set scan_chains {clk {0} reg_clk {1}}
set scan_edge west
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
