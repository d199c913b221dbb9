# Front outline

# Take the plan's width, at least four stacked SRAMs over a 30 um port band in
# height, and at least four SRAM columns beside two 12 um logic regions in width
set die_width 122.0
set min_core_height 200.0
set min_core_width 92.0
source [file join [file dirname [info script]] .. common size_core.tcl]
