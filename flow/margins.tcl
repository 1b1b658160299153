# Hold margin at the banks
# Sign-off's extraction reads the banks' write data up to 6.4 ps shorter than
# the flow's own, and every other endpoint at most 1.9 ps shorter. While hold
# is repaired, the bank clock pins get the SDC's hold uncertainty plus the
# difference between the two margins, and the common margin covers the rest.
proc bank_clock_pins {} {
    set pins [get_pins -quiet {g_point_bank*/clk g_node_bank*/clk}]
    if {[llength $pins] != 12} {
        error "found [llength $pins] bank clock pins, expected 12"
    }
    return $pins
}

proc add_bank_hold_margin {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $text -> uncertainty]} {
        error "no hold uncertainty in $sdc"
    }
    set_clock_uncertainty -hold [expr {$uncertainty + $::bank_hold_margin - $::hold_margin}] [bank_clock_pins]
}

proc remove_bank_hold_margin {} {
    unset_clock_uncertainty -hold [bank_clock_pins]
}

# Stream port clears
# query_tready, load_tready and result_tvalid clear asynchronously on
# port_clear_n, which the reset synchronizer forms from rst_n itself, so that
# the three outputs fall soon after rst_n is asserted. The SDC bounds the
# assertion to one compute period like that of every reset pin; placement
# and the repair stages hold these three paths to the tighter bound that the
# specification's 400 ps at the outputs leaves them. The own check
# scripts/reset_assertion.tcl times the whole assertion, through the port
# flops' clear arcs to the outputs.
proc bound_port_clears {} {
    set to [get_pins -quiet {u_dispatch.query_tready*/RESETN u_loader.load_tready*/RESETN u_results.result_tvalid*/RESETN}]
    if {[llength $to] != 3} {
        error "found [llength $to] port clear pins, expected 3"
    }
    set_max_delay $::port_clear_bound -ignore_clock_latency -from [get_ports rst_n] -to $to
}
