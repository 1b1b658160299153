# Clock insertion delays and port register skew of the routed block at one corner
source flow/settings.tcl
set top $::env(TOP)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $::env(FINAL_DIR)/$top.odb
source $platform_dir/setRC.tcl
read_spef $::env(FINAL_DIR)/$top.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(FINAL_DIR)/$top.spef

# The parent balances against nominal delays and adds its own variation, so
# the derates of the block's sign-off are taken off here.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

proc clock_pin {pin} {
    if {[get_property $pin is_register_clock]} {
        return $pin
    }
    foreach other [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $other is_register_clock] || [get_property $other is_clock]} {
            return $other
        }
    }
    return {}
}

proc write_row {channel clock group pins} {
    set early {}
    set late {}
    foreach pin $pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $channel [format "%s,%s,%d,%.1f,%.1f,%.1f" $clock $group [llength $pins] \
        [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}

set channel [open $out/work/clocks_[string tolower $corner].csv w]
puts $channel "clock,group,pins,earliest_ps,mean_ps,latest_ps"

# Registers and banks
foreach clock {clk hclk} {
    set registers {}
    set banks {}
    foreach pin [get_fanout -from [get_ports $clock] -endpoints_only -trace_arcs all] {
        if {[get_property [get_property $pin liberty_port] name] eq "clk"} {
            lappend banks $pin
        } else {
            lappend registers $pin
        }
    }
    write_row $channel $clock registers $registers
    if {[llength $banks]} {
        write_row $channel $clock banks $banks
    }
}

# Port registers
# Inputs count the flops and clock gates that they reach, outputs the flops
# that drive them.
set interfaces {
    query {clk query_*}
    result {clk result_*}
    load {clk load_*}
    ahb {hclk {ahb_* hresetn}}
}
foreach {interface setting} $interfaces {
    lassign $setting clock patterns
    set found {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach end $ends {
            if {[get_property $end is_port]} {
                continue
            }
            set pin [clock_pin $end]
            if {$pin ne ""} {
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    write_row $channel $clock $interface [dict values $found]
}
close $channel
