read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The placed design is routed globally again with the flow's layers and shares, and the picture shows the router's
# use of each gcell against its capacity.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion

gui::set_heatmap Routing rebuild
save_image -width $::env(WIDTH) -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/* false} \
    -display_option {Instances/StdCells/* false} $::env(PICTURE)
