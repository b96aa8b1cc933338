# Global route of a placed design, for its congestion

read_db $::env(ROUTE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(ROUTE_REPORT)
write_db $::env(ROUTE_RESULT)
write_def [file rootname $::env(ROUTE_RESULT)].def
write_guides [file rootname $::env(ROUTE_RESULT)].guide
