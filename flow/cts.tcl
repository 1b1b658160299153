# Clock tree and timing repair at the slow and fast corners
source flow/settings.tcl
source flow/reports.tcl
source flow/electrical.tcl
source flow/margins.tcl
set out $::env(CTS_DIR)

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
read_db $::env(PLACE_DIR)/placed.odb
set stage_cells [instance_names]
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable

# Port budgets
# The constraints are read again with the tree built, so that the port
# delays count from the mean clock arrival at the registers. The arrivals
# are taken on estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Electrical repair
# Legalizing the tree's buffers moves cells, and the repair of placement sized
# down buffers that no functional path times, so long nets are repaired again
# before timing repair.
estimate_parasitics -placement
repair_electrical

# Timing repair
estimate_parasitics -placement
repair_timing -setup
add_bank_hold_margin $::env(FUNC_SDC)
repair_timing -hold -hold_margin $hold_margin
remove_bank_hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold.rpt
write_stage_reports $out {SS FF} {setup hold}
source flow/loops.tcl

write_added_cells $stage_cells $out/added_cells.txt
write_db $out/cts.odb
