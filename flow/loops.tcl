# Named loops of the design

# Retry loop
# A lost point read is requested again in the next cycle: lane request flop,
# arbiter, grant, and back into the scanner's flops. The request flops reach
# other lanes only through the arbiter, and their short paths inside the lane
# are far from the worst, so the worst path between these sets is the loop.
set request_flops [get_cells -quiet {g_lane*.u_lane.u_scan.point_req*}]
set scanner_flops [get_cells -quiet {g_lane*.u_lane.u_scan.*} -filter "is_sequential == true"]

# Descent loop
# A granted node read comes out of the node bank, crosses the node crossbar,
# is compared in the lane and sets the next node request.
set node_banks [get_cells -quiet {g_node_bank*}]
set descent_flops [get_cells -quiet {g_lane*.u_lane.u_descent.*} -filter "is_sequential == true"]

foreach {name objects} [list request_flops $request_flops scanner_flops $scanner_flops node_banks $node_banks descent_flops $descent_flops] {
    if {![llength $objects]} {
        error "named loops: no $name found"
    }
}
report_checks -path_delay max -from $request_flops -to $scanner_flops \
    -group_path_count 5 -fields {slew capacitance fanout} > $out/retry_loop.rpt
report_checks -path_delay max -from $node_banks -to $descent_flops \
    -group_path_count 5 -fields {slew capacitance fanout} > $out/descent_loop.rpt
foreach loop {retry_loop descent_loop} {
    set file [open $out/$loop.rpt]
    set text [read $file]
    close $file
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "$loop: no path found"
    }
    puts "$loop worst slack $slack"
}
