# Trial global route of the placed top

read_db $::env(TOP_PLACED)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::env(TOP_REPORTS)
global_route -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -allow_congestion -verbose
