read_db $::env(BUILD)/place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -guide_file $::env(BUILD)/place_guides.txt
