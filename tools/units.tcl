# Module of each instance at the top level, by gatesyn
source flow/settings.tcl
set top $::env(TOP)
read_liberty [dict get $corner_libs SS]
set_keep_hierarchy -all
read_rtl -top $top {*}$::env(RTL)
link_design $top

set file [open $::env(SYNTH_DIR)/units.tsv w]
foreach cell [get_cells *] {
    puts $file "[get_full_name $cell]\t[regsub {__[0-9a-f]+$} [get_property $cell ref_name] {}]"
}
close $file
