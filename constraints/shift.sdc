# Scan shift mode of bachata_knn (times in ps, loads in fF)

# Clocks
# The tester shifts both chains at 200 MHz, with clk and hclk driven apart.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan_en high, which opens every root clock gate and selects the
# scan inputs, and test_mode high, which takes the compute reset straight
# from the pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan chains
# Chains 0 to 14 shift on clk and chain 15 on hclk.
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend compute_scan_in "scan_in\[$chain\]"
    lappend compute_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 1000 [get_ports $compute_scan_in]
set_input_delay {*}$compute -min 0 [get_ports $compute_scan_in]
set_output_delay {*}$compute -max 1000 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_out]
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Stream ports
set compute_inputs [get_ports {query_tdata[*] query_tvalid result_tready load_tdata[*] load_tvalid load_tlast}]
set compute_outputs [get_ports {query_tready result_tdata[*] result_tvalid load_tready}]
set_input_delay {*}$compute -max 1000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 1000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# AHB-Lite and fabric reset
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Compute reset
# rst_n has no clock and stays high while the chains shift. With the
# synchronizer bypassed it reaches the reset logic of every compute flop, so
# it is bounded to one shift period, and hold is not checked because the
# tester changes it only between shift sequences.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# clk and hclk are driven apart, as in functional mode. The crossings are
# bounded to one shift period, and hold is not checked because the two
# clocks have no fixed phase.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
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
