# Global and detailed route, with timing repair on the global routes
source flow/settings.tcl
source flow/reports.tcl
source flow/electrical.tcl
source flow/margins.tcl
set out $::env(ROUTE_DIR)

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
bound_port_clears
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

# Detailed route
detailed_route -output_drc $out/drc.rpt
filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Outputs
# The database and DEF are written before any extraction, which would drop
# the router's patches. The ECO stage goes on from them.
write_added_cells $stage_cells $out/added_cells.txt
write_db $out/routed.odb
write_def $out/routed.def

# Parasitics
# The kit has one set of extraction rules, so both corners read one file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out/routed.spef
}

# The budgets are read again on the extracted wires, so that the reference
# pins are the registers nearest the mean arrival as routed. A port load read
# after the SPEF is timed wrongly until the SPEF is read again.
read_sdc $::env(FUNC_SDC)
foreach corner {SS FF} {
    read_spef -corner $corner $out/routed.spef
}

# Reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold.rpt
write_stage_reports $out {SS FF} {setup hold}
report_check_types -max_slew -max_capacitance -violators
