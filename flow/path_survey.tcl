# Setup paths after the clock tree, for scripts/path_survey.py
source flow/settings.tcl
set out $::env(PATH_SURVEY_DIR)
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
source flow/electrical.tcl

# Stage
# cts times the clock tree stage's database. tree builds the tree on the
# placed database as that stage does, and stops before its timing repair,
# to show what the tree alone leaves. final times the routed database of the
# ECO stage on its extracted wires.
set stage $::env(PATH_SURVEY_STAGE)
if {$stage eq "cts"} {
    read_db $::env(CTS_DIR)/cts.odb
} elseif {$stage eq "final"} {
    read_db $::env(FINAL_DIR)/$::env(TOP).odb
} else {
    read_db $::env(PLACE_DIR)/placed.odb
}
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
if {$stage eq "tree"} {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
}

# Port budgets
# As in the clock tree stage, the constraints are read again once the tree's
# wires are estimated or extracted, so that the budgets count from the mean
# arrival.
proc survey_parasitics {stage} {
    if {$stage eq "final"} {
        foreach corner {SS FF} {
            read_spef -corner $corner $::env(FINAL_DIR)/$::env(TOP).spef
        }
    } else {
        estimate_parasitics -placement
    }
}
survey_parasitics $stage
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
survey_parasitics $stage
if {$stage eq "tree"} {
    repair_electrical
    estimate_parasitics -placement
}

# Setup repair with slack in hand
# A trial may repair the clock tree stage's database again with a setup
# margin, and with more cells barred (such as the HB delay cells, which the
# repair otherwise also takes as buffers). Hold is not repaired again, and is
# reported.
if {[info exists ::env(PATH_SURVEY_MARGIN)] && $::env(PATH_SURVEY_MARGIN) ne ""} {
    set_dont_use [concat $layout_dont_use $::env(PATH_SURVEY_DONT_USE)]
    repair_timing -setup -setup_margin $::env(PATH_SURVEY_MARGIN)
    detailed_placement
    check_placement
    estimate_parasitics -placement
    report_worst_slack -min
}

report_worst_slack -max
report_tns

# Endpoints, and the paths within 50 ps of failing
set near_slack 50
report_checks -path_delay max -corner SS -group_path_count 1000000 -endpoint_path_count 1 -format end > $out/endpoints.rpt
report_checks -path_delay max -corner SS -slack_max $near_slack -group_path_count 1000000 -endpoint_path_count 1 \
    -format json > $out/near.json
report_checks -path_delay max -corner SS -slack_max $near_slack -group_path_count 1000000 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $out/near.rpt

# Worst reads out of each kind of bank, and writes into it
foreach kind {point node} {
    set banks [get_cells g_${kind}_bank*.u_ram.u_macro]
    report_checks -path_delay max -corner SS -from $banks -format json > $out/${kind}_read.json
    report_checks -path_delay max -corner SS -to $banks -format json > $out/${kind}_write.json
}

# Layout and netlist for the picture and the Vt count
write_def $out/layout.def
write_verilog $out/netlist.v
