read_db $::env(CONGESTION_DB)

# routing layers and adjustments as the flow's global route will set them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)
