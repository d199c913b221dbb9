# Timing repair on the routed wires

# Repair setup and hold again on extracted parasitics, at both corners
#
# Hold repaired to 10 ps on placement estimates came out at 0.5 ps in sign-off,
# and flat timing at the top reads a partition's hold a few picoseconds worse
# than the partition alone. Repairing here keeps the margin on real wires.
repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $::env(RCX_RULES)]
