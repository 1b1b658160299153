# Flow settings by stage

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_64x28.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib]

# LVT is the main Vt and SLVT serves the loops that LVT cannot close.
set vt_tags {LVT SLVT}
set corner_libs {}
foreach corner {SS TT FF} {
    set files {}
    foreach vt $vt_tags {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    dict set corner_libs $corner [concat $files $macro_libs]
}

# Synthesis
# DFFHQx4 has no scan twin, and the scan flops go in by swap after the
# floorplan. Clock gates other than the inferred one come only from the RTL.
set synth_dont_use {DFFHQx4_* DFFL* SDF* DHL* DLL* ICG*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set synth_effort medium

# Floorplan
set target_utilization 0.63
set aspect_ratio 1.5
set core_margin 1.08
set macro_halo 1.0
set pin_channel_use 0.45
set region_utilization 0.63
# Buses along the band under the point banks: 128 loader write data, 74
# inputs shared by the bank wrappers, 122 node bank writes and 84 root nodes
set bank_band_nets 408
set bank_band_use 0.70
set west_cut 5.562
# Nets through each mouth of the node banks' gap: the node words of the eight
# lanes and the banks' controls, as the first global route counted them
set node_mouth_nets 250

# Pins
set west_pin_layers {M4 M6}
set edge_pin_layers {M5 M7}

# Taps and power grid
# The mesh pitch is a quarter of the parent's 21.6 um bump pitch. Its offset
# from the core edge puts a VSS and a VDD strap 1.35 um either side of every
# bump row and column, which lie at 10.8 um and then every 21.6 um.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set strap_pitch 5.4
# Each strap keeps its via stacks to every second rail of its net only.
# Every fourth rail left a 3.3% drop in release 1.1.
set thinned_rail_step 2
set riser_pitch 10.8
set riser_width 0.544
set mesh_pitch 5.4
set mesh_width 1.6
set mesh_offset 2.97

# Scan
set scan_chains 16
set fabric_chain 15

# Placement
set layout_dont_use {DFFHQx4_* DFFL* DHL* DLL*}
set place_density 0.70
# The clock tree and the repairs after placement add cells, and the route
# stage's global route saw three times the placer's overflow, so the placer
# relieves congestion down to 90% use.
set place_route_target 0.9
set port_buffer BUFx2_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
# Spare groups of eleven cells each, about 0.5% of the placed cells
set spare_groups 36
set spare_group_file eco/spare_group.txt

# Clock tree
# Clock wires are priced on M5, where the trunks run, and the tree is built
# of LVT buffers.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Hold is repaired on estimated wires, and the ECO repairs what is left on
# the extracted ones. The margins cover only what sign-off's extraction reads
# short of the flow's own at FF: up to 6.4 ps on the banks' write data and
# 1.9 ps on the scan inputs, 0.7 ps at the median.
set hold_margin 2
set bank_hold_margin 7
# Most hold buffers that the final netlist may hold
set hold_buffer_limit 2500

# Stream port clears
# Placement and the repair stages bound the path from rst_n to the clear
# pins of the three stream port flops (flow/margins.tcl). The clear arc
# of a port flop, its inverter and its port buffer take about 150 ps at SS,
# so this leaves room within the specification's 400 ps at the outputs.
set port_clear_bound 200

# Global route
# A margin build may raise the adjustment through LAYER_ADJUSTMENT.
set layer_adjustment 0.25
if {[info exists ::env(LAYER_ADJUSTMENT)] && $::env(LAYER_ADJUSTMENT) ne ""} {
    set layer_adjustment $::env(LAYER_ADJUSTMENT)
}
# Setup is repaired on global routes with 20 ps in hand. The ECO mends only
# setup misses, and without the margin the routed block kept 11 ps at SS,
# short of the 30 ps that release 1.0 held.
set route_setup_margin 20

# Timing ECO
# Change lists are made on the flow's own extraction, so hold is aimed at the
# same margins as above. A delay cell before an endpoint must leave this much of
# its setup slack in hand.
set eco_rounds 3
set eco_hold_target 2
set eco_setup_keep 10
# Setup is sized up to this target, below the 1.5 GHz rating's goal of 20 ps,
# since sign-off's extraction read the worst paths of the port clear layout
# about 10 ps shorter than the flow's own.
set eco_setup_target 15
set eco_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Detailed route
# Only fillers go in after routing, because decap cells can break the
# spacing to wires that are already there.
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
