# Routing layers and global routing capacity
# Signals on M2 to M7 (M1 holds the cells' pins and rails), clocks from M4. M2 and M3 take the pin access of dense
# cells, so global routing leaves more of them to detailed routing and moves vertical demand from M3 to M5, which
# run r08 used to 8%.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_layer 0.20
