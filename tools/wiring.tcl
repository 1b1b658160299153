# Opens, dead ends and rings of wire, by the layout tool's own check
set report [open $connectivity_report a]
puts $report "wiring_faults [check_wiring -verbose]"
close $report
