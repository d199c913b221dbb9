# Front outline

# Take four stacked SRAMs over a 30 um port band in height, and at least four
# SRAM columns beside two 12 um logic regions in width
#
# The width may pass the plan's 122 um: the top's outline, fixed at RTL freeze,
# takes its height from the partition row, so the front widens rather than grows.
set die_width 140.0
set min_core_height 200.0
set min_core_width 92.0
source [file join [file dirname [info script]] .. common size_core.tcl]
