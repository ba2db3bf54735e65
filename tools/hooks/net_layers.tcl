# NET LAYERS
# The caller names the nets in ::net_layer_nets and the layer range in
# ::net_layer_range. The router and the repairs keep those nets to it.
set_net_routing -layers $::net_layer_range [get_nets $::net_layer_nets]
