# TOP ROUTING LAYER
# Global routing ran with M8 as its top layer and no capacity there (route_layers.tcl), only so that M7 kept
# its capacity over the tiles. Signals stop at M7, so detailed routing gets M7 as its top layer again.
set_routing_layers -signal M2-M7
