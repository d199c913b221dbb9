# Top repair settings

# Leave out laypnr's cures against crosstalk on block inputs and on wires over
# hardened blocks, which no limit of the top asks for
set_signoff_parts -noise_cures 0

# Keep repairing the ends within reach while the partitions' scan ports miss by
# far in the functional mode
set_opt_config -close_reachable 1
