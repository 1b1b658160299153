# RTL read into generic gates before any optimisation, for make equiv-rtl
source flow/settings.tcl
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count $::env(THREADS)

read_liberty [dict get $corner_libs SS]

# Every register stays under its own name, constant and equal ones too, so
# that the check can pair each of them with its namesake.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity -block

# A read past the end of an array takes the value of a fixed rule, which is
# the same for both revisions, instead of one chosen for the result.
read_rtl -undefined fixed -top $::env(TOP) {*}$sources
link_design $::env(TOP)
synthesize -dump blast=$out -stop_after blast
