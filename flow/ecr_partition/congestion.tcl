# Global route estimate of the placed partition

read_db $::env(ROUTE_DB)
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $::env(ROUTE_REPORT) -allow_congestion
