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
# The gates of up to 64 registers add levels to the tree. The non-default
# rule (double width and spacing) stays on the root nets, since on half the
# levels it took 63 nets through the congested column between the arbiter,
# the node crossbar and the lanes, and the route stage overflowed.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -apply_ndr root_only

# Node banks one buffer early
# The node bank read into the descent is the tightest path at 1.5 GHz, while
# the paths into the node banks have slack to spare. The two node banks of
# each stack therefore share one leaf buffer, which moves up to the net that
# drives their branch buffer, so they are clocked one buffer earlier. The
# branch keeps its other loads, so the registers on it keep their arrival,
# and no clock wire crosses the gap between the stacks, whose horizontal
# tracks the node words already fill. The other leaf buffer of each stack
# goes.
set block [ord::get_db_block]
set stack_buffers [dict create]
foreach bank [get_cells g_node_bank*.u_ram.u_macro] {
    set macro [$block findInst [get_full_name $bank]]
    set clock_pin [$macro findITerm clk]
    set leaf_net [$clock_pin getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set branch_buffer [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
    foreach buffer [list $leaf_buffer $branch_buffer] {
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "node bank [get_full_name $bank]: [$buffer getName] in its clock path is not a buffer"
        }
    }
    set root_net [[$branch_buffer findITerm A] getNet]
    set stack [lindex [$macro getLocation] 0]
    if {![dict exists $stack_buffers $stack]} {
        set shared_input [$leaf_buffer findITerm A]
        $shared_input disconnect
        $shared_input connect $root_net
        dict set stack_buffers $stack $leaf_net
        puts "node bank [get_full_name $bank]: leaf buffer [$leaf_buffer getName] now driven from [$root_net getName]"
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [dict get $stack_buffers $stack]
    puts "node bank [get_full_name $bank]: clock from [[dict get $stack_buffers $stack] getName]"
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf_buffer
        odb::dbNet_destroy $leaf_net
    }
}

# Port budgets
# The constraints are read again with the tree built, so that the port
# delays count from the mean clock arrival at the registers. The arrivals
# are taken on estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
bound_port_clears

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
