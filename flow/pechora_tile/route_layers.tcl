# LAYER ADJUSTMENTS
# M2 and M3 carry most of the wire and nearly all of the detailed router's
# markers, while M5 and M6 stay almost empty. Global routing therefore keeps
# more of M2 and M3 free for pin access and sends longer nets up. The
# placer never reads these, since they are set at global routing only.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
