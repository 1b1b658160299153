# Power of the final layout at TT, 0.7 V, 25 C from one run's activity
source flow/settings.tcl
set top $::env(TOP)
set final $::env(FINAL_DIR)
set run $::env(POWER_RUN)
set report $::env(POWER_REPORT)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# Libraries and layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get $corner_libs TT] {
    read_liberty $lib
}
read_def $final/$top.def
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Parasitics
# The flow writes no SPEF, so without one the wires are priced from the
# placement, with the clock wires on the tree's layer as in the flow.
if {$spef ne ""} {
    read_spef $spef
    set wire_load "extracted, [file tail $spef]"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set wire_load "placement estimate"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Report
set handle [open $report w]
puts $handle "run: $run"
puts $handle "window: $::env(POWER_WINDOW)"
puts $handle "start: $::env(POWER_START)"
puts $handle "corner: TT, 0.7 V, 25 C"
puts $handle "wire load: $wire_load"
close $handle
report_activity_annotation >> $report
report_power -digits 6 >> $report

# Power of each instance
# The second table repeats the registers with their data, scan and output pins
# held still, which leaves the internal power that the clock pin alone costs.
if {[info exists ::env(POWER_INSTANCES)]} {
    set table [open $::env(POWER_INSTANCES) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set registers {}
    foreach inst [get_cells *] {
        set cell [get_property $inst ref_name]
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
        if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $cell]} {
            lappend registers $inst
        }
    }
    close $table

    set data_pins [get_pins -quiet -of_objects $registers -filter "direction != input"]
    foreach name {D SI SE} {
        set data_pins [concat $data_pins [get_pins -quiet -of_objects $registers -filter "lib_pin_name == $name"]]
    }
    set_power_activity -pins $data_pins -activity 0 -duty 0.5
    set table [open $::env(POWER_INSTANCES).clock w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $registers {
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}
