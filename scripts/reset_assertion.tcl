# Assertion of rst_n at the stream outputs of the final layout
#
# query_tready, load_tready and result_tvalid clear asynchronously on
# port_clear_n, the AND of rst_n and the synchronizer's output. The timer
# leaves paths through clear pins out unless asked, so sign-off's timing has
# no figure for them. This check times the falling rst_n through the port
# flops' clear arcs to each output's falling edge, pin to pin, at SS and FF
# on the extracted wires, and holds the SS figure to the specification's
# bound (Resets).
#
# The AND falls with the first of its inputs, which is rst_n itself. Its other
# input falls later, through the second synchronizer flop's clear, and the
# timer would take that later arrival as the AND's, so the flop's clear arc
# is left out here.
#
# Environment: TOP, FINAL_DIR, RESET_SDC (the rating's functional constraints),
# RESET_SPEF, RESET_BOUND_PS, RESET_REPORT.
source flow/settings.tcl
set top $::env(TOP)
set final $::env(FINAL_DIR)
set bound $::env(RESET_BOUND_PS)
set report $::env(RESET_REPORT)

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
set sta_preset_clear_arcs_enabled 1
read_def $final/$top.def
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
foreach corner {SS FF} {
    read_spef -corner $corner $::env(RESET_SPEF)
}
read_sdc $::env(RESET_SDC)
set second_stage [get_cells -quiet {u_reset_sync.stage2*} -filter "ref_name =~ DFF*"]
if {[llength $second_stage] != 1} {
    error "found [llength $second_stage] second synchronizer flops, expected 1"
}
set_disable_timing -from RESETN -to QN $second_stage
foreach corner {SS FF} {
    read_spef -corner $corner $::env(RESET_SPEF)
}

set handle [open $report w]
puts $handle "rst_n falling to each stream output falling, pin to pin, extracted wires ([file tail $::env(RESET_SPEF)])"
puts $handle "bound at SS: $bound ps"
puts $handle [format "%-14s %6s %10s  %s" output corner "delay ps" result]
set failed 0
foreach port {query_tready load_tready result_tvalid} {
    foreach corner {SS FF} {
        set ends [find_timing_paths -path_delay max -corner $corner -fall_from [get_ports rst_n] \
                      -fall_to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] != 1} {
            puts $handle [format "%-14s %6s %10s  %s" $port $corner - "FAIL: no path from rst_n"]
            set failed 1
            continue
        }
        set delay [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
        set result info
        if {$corner eq "SS"} {
            if {$delay <= $bound} {
                set result pass
            } else {
                set result "FAIL: over the bound"
                set failed 1
            }
        }
        puts $handle [format "%-14s %6s %10.1f  %s" $port $corner $delay $result]
    }
}
foreach port {query_tready load_tready result_tvalid} {
    puts $handle "\nWorst path to $port at SS"
    close $handle
    report_checks -path_delay max -corner SS -fall_from [get_ports rst_n] -fall_to [get_ports $port] \
        -fields {slew cap} -digits 1 >> $report
    set handle [open $report a]
}
puts $handle [expr {$failed ? "RESET ASSERTION FAIL" : "RESET ASSERTION PASS"}]
close $handle
