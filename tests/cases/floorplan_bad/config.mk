# Slice settings with a wrong utilization and top layer

export DESIGN_NAME       = rdm_slice
export CORE_UTILIZATION  = 70
export MAX_ROUTING_LAYER = M7
