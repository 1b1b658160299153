# Functional mode of bachata_knn (times in ps, loads in fF)

# Compute clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2222 [get_ports hclk]
set_clock_uncertainty -setup 22 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan and the reset bypass are off in functional mode, so the scan enables
# of flops and root clock gates and the synchronizer bypass mux are constant.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Query stream
set_input_delay {*}$compute -max 300 [get_ports {query_tdata[*] query_tvalid}]
set_input_delay {*}$compute -min 0 [get_ports {query_tdata[*] query_tvalid}]
set_output_delay {*}$compute -max 300 [get_ports query_tready]
set_output_delay {*}$compute -min 0 [get_ports query_tready]

# Result stream
set_input_delay {*}$compute -max 330 [get_ports result_tready]
set_input_delay {*}$compute -min 0 [get_ports result_tready]
set_output_delay {*}$compute -max 330 [get_ports {result_tdata[*] result_tvalid}]
set_output_delay {*}$compute -min 0 [get_ports {result_tdata[*] result_tvalid}]

# Load stream
set_input_delay {*}$compute -max 370 [get_ports {load_tdata[*] load_tvalid load_tlast}]
set_input_delay {*}$compute -min 0 [get_ports {load_tdata[*] load_tvalid load_tlast}]
set_output_delay {*}$compute -max 370 [get_ports load_tready]
set_output_delay {*}$compute -min 0 [get_ports load_tready]

# AHB-Lite and fabric reset
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan ports
# The chains are stitched in layout and idle in this mode, but their ends
# still get a budget so that no path from or to them is left unconstrained.
# Chain 15 holds the fabric flops.
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend compute_scan_in "scan_in\[$chain\]"
    lappend compute_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 150 [get_ports $compute_scan_in]
set_input_delay {*}$compute -min 0 [get_ports $compute_scan_in]
set_output_delay {*}$compute -max 150 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_out]
set_input_delay {*}$fabric -max 150 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 150 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Compute reset
# rst_n is asserted asynchronously and released through the reset
# synchronizer, so it has no clock. Its assertion is bounded to one compute
# period, and hold is not checked because the release is resynchronized.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# clk and hclk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held data behind a four-phase handshake, which keeps it
# stable for several destination cycles. The delay is bounded to one compute
# period so that held data settles before the synchronized request is seen,
# and hold is not checked because the two clocks have no fixed phase.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The macros have one typical view for every corner, so it is scaled by the
# kit's own corner spread: the delay tables of the kit's LVT cells have a
# median ratio of 1.393 at SS and 0.758 at FF to the same tables at TT
# (scripts/corner_spread.py). With the 5% on-chip variation of the cells on
# top, the macros' delays take 1.46 late and 0.72 early, and their setup
# times 1.46 late. Their hold times keep the typical view's, the larger. One
# timing session holds SS and FF, so both apply at every corner: setup binds
# at SS and hold at FF, and the other side of each corner only gets slower.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.72 -cell_delay $sram_cells
set_timing_derate -late 1.46 -cell_delay $sram_cells
set_timing_derate -late 1.46 -cell_check $sram_cells
