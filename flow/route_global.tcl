# Global route and its repair as the route stage runs them, without detailed
# routing, for a margin build
source flow/settings.tcl
source flow/reports.tcl
source flow/electrical.tcl
set out $::env(ROUTE_GLOBAL_DIR)
file mkdir $out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CTS_DIR)/cts.odb
set stage_cells [instance_names]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# Global route and repair
global_route -congestion_report_file $out/overflow.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $route_setup_margin

# Hold is not repaired on global routes. A repair here added about 1,700
# delay cells, and without it the ECO needed 22 on the extracted wires, so
# the ECO repairs hold instead.

# Setup repair resizes drivers, so slew is repaired once more after it.
repair_electrical
detailed_placement
global_route -end_incremental

# The incremental route's last report is the overflow when detailed routing
# would start.
estimate_parasitics -global_routing
report_worst_slack -max
