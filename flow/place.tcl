# Placement, scan stitching and timing repair at the slow corner
source flow/settings.tcl
source flow/reports.tcl
source flow/margins.tcl
set top $::env(TOP)
set out $::env(PLACE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners SS
foreach lib [dict get $corner_libs SS] {
    read_liberty -corner SS $lib
}
read_db $::env(FLOORPLAN_DIR)/floorplan.odb
set stage_cells [instance_names]
read_sdc $::env(FUNC_SDC)
bound_port_clears
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# First placement, for the scan order
global_placement -density $place_density

# Scan chains
source flow/scan_stitch.tcl

# Tie cells
# Registers that synthesis keeps although they are constant share one tie
# cell per lane, which would need long wires, so each load gets its own.
repair_tie_fanout -separation 0.5 $tie_low
repair_tie_fanout -separation 0.5 $tie_high

# Port buffers
# Timing repair may otherwise take a port's buffer out again and rebuffer the
# net from the pin, so the buffers are kept as placed.
set cells_before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set cells_before [$inst getName] 1
}
buffer_ports -buffer_cell $port_buffer
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Timing-driven placement
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_target -density $place_density -skip_initial_place
source flow/spares.tcl

# Partial blockages
# Their caps bind the global placer only. Taps stand inside them, which the
# placement check refuses, so they go once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Electrical repair
# scan_en is constant in functional mode, so we lift its case analysis while
# the nets are buffered. It must still reach every scan flop and clock gate
# within the slew limits when it shifts.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legal placement and setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/setup.rpt
# Hold waits for the clock tree.
write_stage_reports $out SS setup
source flow/loops.tcl

write_added_cells $stage_cells $out/added_cells.txt
write_db $out/placed.odb
write_def $out/placed.def
