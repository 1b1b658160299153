# Pictures of the placed design
source flow/settings.tcl
set out $::env(GROUTE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PLACE_DIR)/placed.def

set quiet {{{Nets/Power} false} {{Nets/Ground} false}}
save_image -width 1600 {*}[concat {*}[lmap option $quiet { list -display_option $option }]] $out/placement.png

# Congestion, from a global route of the open router
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
global_route -allow_congestion
gui::set_heatmap Routing rebuild
lappend quiet {{Heat Maps/Routing Congestion} true}
save_image -width 1600 {*}[concat {*}[lmap option $quiet { list -display_option $option }]] $out/congestion.png
